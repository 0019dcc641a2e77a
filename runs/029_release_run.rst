Run 029: make signoff of releases 1.0 to 1.3 and the grade from a clean checkout
================================================================================

``make signoff BUILD=build/flow THREADS=8`` ran from a fresh clone of 54821ca with an empty build
folder, from 23:56:42 to 02:41:44 (9,902 s), beside the two CI runs of runs 028 and 030 for its
first hour. It built and signed off release 1.0, 1.1, 1.2 and 1.3 and then the grade::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff rc=2

Every project check passed on releases 1.0 to 1.3. On the grade every project check passed but
the views check, which failed on the one arc that ``signoff/pending`` lists, as in run 028::

    check_views: func ss FAIL
    FAIL apb_pready max delay against apb_pclk: view slack 4665.587, flat 4652.644 (+12.94 ps)

so the command ended with exit 2. The final DEFs of releases 1.0 to 1.3 are byte for byte those
built at the start of this work from 9fa3077, the commit after release 1.3, so the flow's changes
for the grade leave them as they were. The grade's flow DEF is byte for byte run 028's and CI's.

``signoff run --release`` then ran on the same build for the grade and for release 1.3::

    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults   (release: true)
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults   (release: true)

Releases 1.0 to 1.2 were not run again with ``--release`` in this session: their layouts are
byte for byte those of run 021, where ``--release`` passed on each.

Release 1.3 against the grade, from the two sign-off reports of this run
(``scripts/release_table.py``; the first two rows count the grade's whole new layout against
release 1.3's)::

    ================================  ======  ======  ======
    Figure                            1.3     1.4     Change
    ================================  ======  ======  ======
    Cells added by the stage          -       14034
    Nets routed by the stage          -       87094
    Placed cells                      72953   74976   +2023
    Utilization (%)                   73.7    74.0    +0.3
    Setup slack, functional, SS (ps)  11.7    10.8    -0.9
    Setup slack, functional, TT (ps)  123.9   92.4    -31.5
    Setup slack, functional, FF (ps)  174.0   134.5   -39.5
    Hold slack, functional, SS (ps)   14.3    16.5    +2.2
    Hold slack, functional, TT (ps)   10.2    9.4     -0.8
    Hold slack, functional, FF (ps)   3.1     4.6     +1.5
    Setup slack, shift, SS (ps)       317.8   410.3   +92.5
    Setup slack, shift, TT (ps)       434.2   469.0   +34.8
    Setup slack, shift, FF (ps)       497.1   503.8   +6.7
    Hold slack, shift, SS (ps)        14.3    16.5    +2.2
    Hold slack, shift, TT (ps)        10.2    9.4     -0.8
    Hold slack, shift, FF (ps)        3.1     4.6     +1.5
    clk insertion, SS (ps)            288.8   290.5   +1.8
    clk insertion, FF (ps)            195.8   198.2   +2.4
    Clock skew (ps)                   35.8    30.7    -5.1
    Port register skew (ps)           15.6    14.3    -1.3
    Power, TT (mW)                    66.05   71.33   +5.28
    Leakage, TT (mW)                  1.567   1.605   +0.038
    Clock power, TT (mW)              7.15    8.54    +1.38
    IR drop (%)                       1.21    1.45    +0.24
    Wire length (um)                  371845  355602  -16243
    SLVT share of cells (%)           9.87    12.09   +2.21
    ================================  ======  ======  ======

The grade has 61.2 ps less period and the same setup margin at SS within 0.9 ps. The shift mode
gains because the grade's repairs took more of the scan paths to SLVT. The power rises 8% for 10%
more frequency, the clock tree by 1.38 mW.
