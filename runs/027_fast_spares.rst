Run 027: room for the spare clusters, the grade's spare stage and its first sign-off
====================================================================================

Release 1.2's spare stage failed at its plan on run 025's layout: the upper ends of the history
channels had no gap for a channel cluster's scan flop within 6 um of its point, which left 92
registers out of reach::

    FAIL no room for a channel cluster at y 88.8 between u_hist.g_bank\[0\].u_bank.u_macro and u_hist.g_bank\[1\].u_bank.u_macro
    FAIL 92 registers beyond 18.5 um of a full or channel cluster, such as u_hist.g_bank[0].u_bank.address_q[0]$_DFF_P_

Area was not the limit: 448.6 um2 were left under the 75% ceiling and the spares need about 165.
The grade's floorplan now keeps four rows free across each RAM channel, centred 14.4 um under the
core's north edge, where the plan seats the upper channel clusters (``flow/spare_room.tcl``,
582aca8). They are hard blockages until the end of the ECO, which removes them and fills the sites.
A control build without them reproduced run 026 exactly.

The grade's flow with the rows kept (tree as of ab9e2ca, before daeb49c) gave::

    useful skew: u_search.u_cand.palettes*, 1536 registers on 38 leaf nets 1 buffers later
    clock tree: worst slack max -5.1 ... route: setup_wns_ps 0.8, hold_wns_ps -4.7
    eco: vt_recovery: 16493 of 24457 SLVT cells with room went back to LVT, 7200 taken back; setup 0.5 ps
    eco: setup_wns_ps 8.2, setup_tns_ps 0.0, hold_wns_ps 5.8, 0 router violations

and the spare stage on it (``make fast-spares``)::

    area budget 337.7 um2, spare area 164.9 um2 (full 105.7, channel 8.2, slvt 51.0)
    check_spares: 1530 spares in 160 clusters (50 full, 10 channel, 100 slvt), furthest register 19.35 um, 0 used: pass
    check_scan: 16 of 16 chains pass (15,052 flops on chains, 110 unused spares, 0 off the chains)
    PASS utilization                  74.0% placed, 63% planned at synthesis, at most 75%
    check_reports: 8 of 8 checks pass (setup 7.7 ps, hold 5.5 ps)

The spare check's three bad inputs and the scan check's two failed as they must. The planner keeps
every SLVT cluster: the budget needed no cut.

Sign-off on this build (``signoff run signoff/tce_fast.toml``) passed 28 checks and failed two::

    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 66.371 ps (at most 60), u_search.u_cand.palettes[960]$_DFF_P_/CLK; 1110 of 15178 pins over
    ERROR record       runs/signoff.csv has no row for tce_fast: run once with --record, and commit it

Setup was +12.4 ps at SS by sign-off's extraction, hold +3.2 ps at FF, static IR drop 1.38% on VDD
and 1.46% on VSS, and power 71.33 mW at TT. The slew fault is the useful skew's: one pad buffer
(BUFx4) drove each leaf's 40 or so palette registers. The delay buffer is now a twin of the leaf's
own driver (run 028). The record fault needs a run with ``--record``, which the release run makes.

The own checks of this build were stopped when run 028 started; the clock check had passed with
330.5 ps of insertion and 59.4 ps of skew, the floorplan, targets, abstract, reset and scan checks
too. The drop-in comparison of the abstract did not run, because its rule named the views folder
before the Makefile sets it (fixed in 8360746).
