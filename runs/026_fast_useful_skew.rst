Run 026: useful skew on the candidate palettes
==============================================

Run 025 with two changes (flow at 120e24d, tools at 56589f9). A useful skew step after the tree
(``flow/useful_skew.tcl``) moves the registers of each group that the settings name off their leaf
net behind delay buffers, where the paths they launch keep the shift with room. The grade names the
candidate unit's palette registers with 20 ps. The ECO's routed repair now aims for the flow's
setup margin (8 ps in the grade, 0 in the release)::

    useful skew: u_search.u_cand.palettes*, 1536 registers on 38 leaf nets 1 buffers later;
        launch slack 306.5 ps, hold slack 20.8 ps, 48 to pad
    clock tree: worst slack max -5.1, tns max -6.9, hold +6.1
    route: setup_wns_ps -0.7, setup_tns_ps -1.1, hold_wns_ps -1.1
    eco: vt_recovery: 13814 of 22119 SLVT cells with room went back to LVT, 7616 taken back; setup -8.5 ps
    eco: setup_wns_ps 2.5, setup_tns_ps 0.0, hold_wns_ps 5.9, 0 router violations

The grade meets setup on the flow's SPEF with +2.5 ps, at 13.0% SLVT (9,403 of 72,245 cells) and
73% utilization. The worst endpoints are now the reuse refit's palette registers
(``u_reuse.palette_second[27]`` +2.5 ps, ``palette_first[25]`` +2.8 ps). The survey's scripts on
this layout (``make fast-survey`` with the grade's own constraints) give::

    ports: pix_tvalid +10.0 ps, enc_tready +18.7 ps, hist_tready +28.9 ps, enc_tuser[5] out +10.1 ps
    dispatch loop: +20.5 ps over 66 paths inside the loop
    RAM paths: +199.5 ps and more
    slack_at: clk at 673.4 ps, setup 63.7 ps, TNS 0.0 ps, hold 20.3 ps (tce_func.sdc)

No RTL patch was needed: the plan's last step was not taken. Decided: this flow is the grade's.
The layout of run 027 adds room for the spare clusters, which moves cells.
