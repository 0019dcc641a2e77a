Run 019: release 1.2, make signoff of the three configurations and the release bars
====================================================================================

Commit aab34bb, a fresh clone with an empty build folder kept outside the checkout::

    make signoff BUILD=build/flow THREADS=8
    signoff run signoff/tce.toml -D build=build/flow --out build/flow/signoff_release --release
    signoff run signoff/tce_frame_stats.toml --out build/frame_stats/signoff_release --release
    signoff run signoff/tce_spares.toml --out build/spares/signoff_release --release

``make signoff`` built release 1.0 from the RTL to its views and signed it off with its own
checks, then made the frame statistics build and signed off release 1.1 the same way, and then
made the spare build on release 1.1's final database and signed off release 1.2. It started at
05:12:29 UTC on 2026-12-23 and ended with exit 0 at 06:49:41. The times of the release runs are at
the end.

The final DEFs of releases 1.0 and 1.1 are byte for byte those of run 017, and that of release
1.2 is byte for byte the one of run 018 and of the CI build of the same commit.

Sign-off command
----------------

Release 1.0 and 1.1 (excerpt)::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 (excerpt)::

    PASS  frozen       25 of 25 items passed, 347 s
            note: clock_tree: frozen.except allows 112 changes
            note: netlist: frozen.except allows 1544 changes
            note: layer/M1: frozen.except allows 459 changes
    PASS  goals        10 of 10 items passed
            cells_moved 0 (at most 0), cells_resized 0 (at most 0), cells_removed 0 (at most 0),
            cells_added 1544 (at most 1544), nets_rerouted 459 (at most 459)
    PASS  record       23 of 23 items passed
    figures: ... cell_area_um2=10725 wire_length_um=3.7117e+05 power_mw=66.049
             setup_slack_ns=0.011652 hold_slack_ns=0.003116 timed_endpoints=62418
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.1 (run 017) against release 1.2, from the two sign-off reports and final netlists
(``scripts/release_table.py``)::

    ================================  ======  ======  ======
    Figure                            1.1     1.2     Change
    ================================  ======  ======  ======
    Cells added by the stage          -       1544
    Nets routed by the stage          -       459
    Placed cells                      71409   72953   +1544
    Utilization (%)                   72.9    73.7    +0.8
    Setup slack, functional, SS (ps)  11.9    11.7    -0.2
    Setup slack, functional, TT (ps)  123.5   124.6   +1.1
    Setup slack, functional, FF (ps)  173.9   173.9   +0.1
    Hold slack, functional, SS (ps)   14.1    14.4    +0.3
    Hold slack, functional, TT (ps)   10.1    10.2    +0.0
    Hold slack, functional, FF (ps)   3.3     3.1     -0.2
    Setup slack, shift, SS (ps)       318.2   318.0   -0.3
    Setup slack, shift, TT (ps)       434.4   434.2   -0.2
    Setup slack, shift, FF (ps)       497.6   497.6   -0.1
    Hold slack, shift, SS (ps)        14.1    14.4    +0.3
    Hold slack, shift, TT (ps)        10.1    10.2    +0.0
    Hold slack, shift, FF (ps)        3.3     3.1     -0.2
    clk insertion, SS (ps)            288.4   288.8   +0.3
    clk insertion, FF (ps)            195.6   195.8   +0.2
    Clock skew (ps)                   34.0    35.8    +1.8
    Port register skew (ps)           15.4    15.6    +0.1
    Power, TT (mW)                    65.78   66.05   +0.27
    Leakage, TT (mW)                  1.559   1.567   +0.007
    Clock power, TT (mW)              7.06    7.15    +0.09
    IR drop (%)                       1.21    1.21    +0.00
    Wire length (um)                  369188  371171  +1983
    SLVT share of cells (%)           9.53    9.87    +0.35
    ================================  ======  ======  ======

The setup and hold slacks moved by 0.3 ps at most, and the worst hold at FF stays a path that
release 1.1 had. The spares' own power is small: the 112 spare flops load the clock tree
(+0.09 mW), and the idle gates add 7 uW of leakage. The rest of the 0.27 mW comes from the rerouted
leaves and scan enables.

The clock figures moved more, at one leaf. ``clknet_leaf_11__015631_``, behind the clock gate of
search lane 0, took three spare flops of cluster c31_03 and c28_02, whose clock pins lie up to
26 um from the leaf's registers. Its registers now arrive 4.9 ps later at SS (303.4 ps before,
308.4 ps now), and the spare flops on it at 309.4 ps, the latest arrival of the tree (304.5 ps in
release 1.1).
The own clock check's skew so rose from 32.2 to 37.0 ps, and sign-off's from 34.0 to 35.8 ps,
against the limit of 60 ps. The plan chose the leaf with 21.5 ps of setup and 11.4 ps of hold
slack at its registers, so the 4.9 ps it moved stays inside both, and sign-off's slack passed at
every corner. A shorter reach for the joins would have kept the leaf nearer its old arrival. The Liberty views state the change: the
latest ``clk`` latency at SS is 307.96 ps rise and 333.78 ps fall (304.14 and 328.81 ps in
release 1.1), and the earliest is unchanged within 0.03 ps at every corner. ``make check-views``
found every view within 0.08 ps of flat timing on the 1.2 layout.

None of the ten worst setup paths moved by more than 1 ps (``make worst-paths`` against release
1.1's list)::

       1      6.3 u_reuse.palette_first[57]$_DFFE_PP_/D    -0.4 ps, was 6.7
       2      6.8 u_csc.luma_product[1][2][20]$_DFF_P_/D   +0.5 ps, was 6.3
       3      7.6 u_search.u_cand.palettes[1374]$_DFF_P_/D -0.2 ps, was 7.8
       4      7.6 u_csc.luma_product[0][1][18]$_DFF_P_/D   +0.3 ps, was 7.3
       5      7.7 u_search.u_cand.palettes[1470]$_DFF_P_/D -0.3 ps, was 8.0
       6      8.3 u_reuse.palette_second[56]$_DFFE_PP_/D   -0.4 ps, was 8.7
       7      8.8 u_search.u_cand.palettes[1466]$_DFF_P_/D -0.2 ps, was 9.0
       8      8.9 u_search.u_cand.palettes[1471]$_DFF_P_/D -0.2 ps, was 9.1
       9      9.1 u_reuse.palette_second[34]$_DFFE_PP_/D   not among the other list's paths
      10      9.1 u_reuse.palette_first[66]$_DFFE_PP_/D    not among the other list's paths
    worst slack 6.3 ps against 6.3 ps: +0.0 ps

Own checks
----------

Every own check passed on the three layouts. On release 1.2::

    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass (insertion 309.4 ps, skew 37.0 ps, 588 port registers within 33.7 ps)
    reset check, rtl / synthesized / final: pass
    check_scan: 15,049 flops on chains, 16 kept off scan by the flow's exclusions, 112 unused spares, 0 off the chains
    check_scan: 16 of 16 chains pass
    check_views: func and shift at ss, tt and ff pass
    check_targets: 14 of 14 checks pass (SLVT share 9.9% of 72953 cells)
    check_floorplan: 9 of 9 abstract checks pass
    check_handoff_sdc: 7 of 7 checks pass, in each of the six files
    worst_paths: PASS, 0 of the 10 worst setup paths miss setup, worst 6.3 ps
    check_spares: 1544 spares in 164 clusters (48 full, 16 channel, 100 slvt), furthest register
        19.83 um (u_csc.luma_product[1][0][8]$_DFF_P_), widest cluster 5.40 um (c15_00), 0 used: pass

On release 1.1 the scan check found 15,049 flops on the chains and 0 unused spares, on release 1.0
14,905, and the saturation run of the frame statistics passed in 230.7 s.

Release bars
------------

``signoff run --release`` on the same build, one configuration at a time::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's run ended at 07:01:51, release 1.1's at 07:14:48 and release 1.2's at 07:28:14.
Each report says ``"release": true``, and the spare configuration's ``record`` passed 23 of 23
against the figures that run 018 wrote.

CI
--

``.ci/run`` from a fresh clone of aab34bb with an empty HOME passed in 22 minutes 26 seconds,
beside this run on the same machine. It built the three layouts through detailed routing, ran the
spare check, the scan check and their bad inputs on the spare layout, the scan bad inputs on
releases 1.0 and 1.1 as well, held both ``[frozen]`` exception lists to their builds, and ran
lock, design, bench, coverage and mutants for the three configurations. On 2b569bc, which also
runs the spare check on releases 1.0 and 1.1 (each finds no spares), it passed in 24 minutes 36
seconds beside the release runs.

Not run here: the bench's bad inputs (``make -C tb bad``, and about 26 minutes on the patched copy)
are run by hand and were not part of this run or of CI.
