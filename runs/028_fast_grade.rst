Run 028: the grade's layout, spare stage, views, checks and sign-off
====================================================================

``make fast-signoff SIGNOFF_FLAGS=--record`` at fd81e84 built the grade from its patched copy to
its views in an empty ``build/fast`` and signed it off. It differs from run 027 in the useful
skew's buffers, each now a twin of its leaf's driver. The same commit in CI's clean clone built a
``build/fast/eco/final.def`` byte for byte equal to this run's, and a release 1.0 layout byte for
byte equal to release 1.3's build of 9fa3077, so the flow's changes leave release 1.0 as it was.

Flow and spare stage::

    useful skew: u_search.u_cand.palettes*, 1536 registers on 34 leaf nets 1 buffers later; launch slack 337.9 ps, hold slack 20.9 ps, 42 to pad
    placed: worst slack max -25.5 (ideal clocks), 72% utilization
    clock tree: worst slack max 2.0;  route: setup_wns_ps 2.4, hold_wns_ps -4.8
    eco: vt_recovery: 16436 of 24267 SLVT cells with room went back to LVT, 7158 taken back; setup 2.8 ps
    eco: setup_wns_ps 6.9, setup_tns_ps 0.0, hold_wns_ps 5.7, 0 router violations
    spares: area budget 350.6 um2, spare area 158.6 um2; 1,479 spares in 157 clusters (47 full, 10 channel, 100 slvt)
    spares: check_reports 8 of 8 (setup 6.0 ps, hold 4.6 ps); utilization 74.0%, at most 75%

Sign-off of the spare build (``signoff/tce_fast.toml``)::

    SIGNOFF PASS tce_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS 10.8 ps, u_reuse.front_endpoints[35] to u_reuse.palette_first[49]
    hold/func/FF 4.6 ps, u_search.window_pixels[302] to u_search.g_lane[4].u_lane.pixel[14]
    clocks: slew/func/TT 33.978 ps (at most 60); port_skew/func/SS/clk 11.1 ps (at most 30.6)
    power: total 71.33 mW on the workload at 612.2 ps, TT; ir: VDD 1.35%, VSS 1.45%

The record check needs the configuration's row in ``runs/signoff.csv``, which this run wrote
(54821ca). The project's checks on the same build:

====================  =================================================================  ======
Check                 Result                                                             Status
====================  =================================================================  ======
Floorplan             27 of 27, utilization 74.0%                                        pass
Abstract              9 of 9; against release 1.3's LEF 4 of 4, moved pin fails          pass
Clock                 insertion 312.0 ps, skew 31.4 ps, port registers within 30.6 ps    pass
Reset, four states    RTL, synthesized and final netlists                                pass
Scan                  16 of 16 chains, 15,052 flops, 104 unused spares off them          pass
Targets               14 of 14, SLVT 12.1% of 74,976 cells                               pass
Hand-off SDC          7 of 7 in each of the six files                                    pass
Spares                1,479 spares, furthest register 19.23 um                           pass
Views                 five views pass, functional SS fails on one arc                    fail
Ten worst paths       worst 6.0 ps at SS on the views, after the fix below               pass
====================  =================================================================  ======

The views check failed on one arc of the functional SS view::

    FAIL apb_pready max delay against apb_pclk: view slack 4665.587, flat 4652.644 (+12.94 ps)

The path runs from the APB reset synchronizer through an OAI21xp5, the INVx4 that drives the APB
reset fan-out (31.9 fF) and a NOR2xp33 to the port. Flat timing gives the OAI21xp5's output a
slew of 83.6 ps, the worst over all its inputs, where the view's timer keeps 45.1 ps from the
path's own input, and the two gates after it run 13 ps longer. The slow input is ``scan_mode``'s
port buffer, with a slew of 199 ps (run 030). Release 1.3 has the same path with a 25.6 fF
fan-out and passed. The item is listed in ``signoff/pending``; run 030 tried a fix.

The worst-paths check compared with a list that the grade never builds and failed to run; the
grade now lists its ten worst paths alone (056480a), and on this build::

    rank  slack  start unit       end unit         cells  skew
       1    6.0  u_queue          u_search.u_cand     15  47.0
       3    7.3  u_reuse          u_reuse             22  34.1
       4    7.9  u_search.u_cand  u_search.u_cand     19   9.9
       6    8.5  lane 1 pixel evaluator, the same     15  24.3
    worst_paths: PASS, 0 of the 10 worst setup paths miss setup, worst 6.0 ps

Six of the ten run from a register that its clock reaches 24 to 47 ps after the capture register
(adverse skew); the queue's window registers into the candidate unit are the worst, 15 cells
deep. The reuse refit's paths are 22 and 23 cells. Under release 1.3's constraints (673.4 ps) the
same layout has 67.2 ps of setup (``make fast-slack-release-period``).

Release 1.3 (run 021) against the grade (this run), from the sign-off reports:

================================  ======  ======
Figure                            1.3     1.4
================================  ======  ======
Core period (ps)                  673.4   612.2
Placed cells                      72953   74976
Utilization (%)                   73.7    74.0
Setup slack, functional, SS (ps)  11.7    10.8
Setup slack, functional, TT (ps)  123.9   92.4
Setup slack, functional, FF (ps)  174.0   134.5
Hold slack, functional, SS (ps)   14.3    16.5
Hold slack, functional, TT (ps)   10.2    9.4
Hold slack, functional, FF (ps)   3.1     4.6
Setup slack, shift, SS (ps)       317.8   410.3
Hold slack, shift, FF (ps)        3.1     4.6
clk insertion, SS (ps)            288.8   290.5
clk insertion, FF (ps)            195.8   198.2
Clock skew (ps)                   35.8    30.7
Port register skew (ps)           15.6    14.3
Power, TT (mW)                    66.05   71.33
Leakage, TT (mW)                  1.567   1.605
Clock power, TT (mW)              7.15    8.54
IR drop (%)                       1.21    1.45
Wire length (um)                  371845  355602
SLVT share of cells (%)           9.87    12.1
================================  ======  ======

Insertion is sign-off's mean arrival. The power rises by 8% for 10% more frequency: the spares
are fewer (1,479 against 1,544) and the wiring 4% shorter. The RAMs' 32.1 mW are an estimate.

.. image:: fast.png

The grade's whole die from this run's spare build (``make fast-signoff``), with the spare
clusters circled: full in white, channel in yellow, SLVT in magenta.
