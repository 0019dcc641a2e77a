Run 032: release 1.4, make signoff of releases 1.0 to 1.4 from a clean checkout
================================================================================

``make signoff`` ran from a fresh clone of afc555e with an empty build folder and an empty HOME,
from 04:17:17 to 07:27:37 (11,420 s), beside the ``--release`` runs of releases 1.1 and 1.2 on
run 029's build (below) until 05:00, and the CI run below from 05:29 to 05:59.
It built and signed off release 1.0, 1.1, 1.2 and 1.3 and then the grade::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff rc=0 seconds=11420

Every project check passed on all five layouts, with ``signoff/pending`` empty: among them the
views check in both modes at SS, TT and FF (``check_views: ... pass`` thirty times over five
layouts). On the grade, the worst port arc against flat timing is -3.10 ps (``frame_in[10]``
setup at TT) and ``apb_pready`` from ``apb_pclk`` is within 2.03 ps at SS; the ten worst paths
have 6.0 ps and more.

The final DEFs of releases 1.0 to 1.3 are byte for byte those of run 029 (54821ca), and the
grade's spare build is byte for byte run 031's, which differs from run 028's in
``scan_mode``'s port buffer alone (a BUFx8 for a BUFx2) and the fill beside it. The sign-off
figures of the grade are run 028's, and the table of release 1.3 against the grade
(``scripts/release_table.py`` on the two sign-off reports) is the same, row for row, as run
029's::

    ================================  ======  ======  ======
    Figure                            1.3     1.4     Change
    ================================  ======  ======  ======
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

The grade's outputs keep 40.3 ps and more of setup at SS by sign-off (``enc_tvalid``).
``make fast-slack-release-period`` on this build, after the ``--release`` runs::

    slack_at: clk at 673.4 ps, setup 67.2 ps, TNS 0.0 ps, hold 17.2 ps (tce_func.sdc)

``signoff run --release``
-------------------------

``signoff run --release -j 14`` then ran on the same build for each configuration, one at a time
with nothing else on the machine, from 07:27:40 to 08:26:49 (11 to 14 minutes each)::

    SIGNOFF PASS tce_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults         (release: true)
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults        (release: true)
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (release: true)
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults  (release: true)
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults       (release: true)

Before it, from 03:35 to 05:00, ``--release`` had also passed on releases 1.0, 1.1 and 1.2 on
run 029's build of 54821ca (the same layouts byte for byte), which run 029 had left out.

afc555e is therefore release 1.4 by the definition in the release list.

CI
--

``.ci/run`` from a fresh clone of 1b01e7d (the build files of afc555e and run 031's record) with an
empty HOME passed in 1,783 s (29 minutes 43 seconds), from 05:29:27, beside this run's sign-off of
releases 1.1 to 1.3. The grade's ECO DEF in CI is byte for byte run 031's.

The picture ``runs/fast.png`` is this run's, drawn by the grade's spare stage in ``make signoff``.
