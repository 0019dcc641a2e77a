Run 021: release 1.3, make signoff of the four configurations and the release bars
===================================================================================

Commit df76d5c, a fresh clone with an empty build folder kept outside the checkout::

    make signoff BUILD=build/flow THREADS=8
    signoff run signoff/tce.toml -D build=build/flow --out build/flow/signoff_release --release
    signoff run signoff/tce_frame_stats.toml --out build/frame_stats/signoff_release --release
    signoff run signoff/tce_spares.toml --out build/spares/signoff_release --release
    signoff run signoff/tce_stall.toml --out build/stall/signoff_release --release

``make signoff`` built release 1.0 from the RTL to its views and signed it off with its own
checks, then did the same for the frame statistics build (release 1.1), the spare build (release
1.2) and the stall flag's build on release 1.2's final database (release 1.3). It started at
15:48:37 UTC on 2026-12-23 and ended with exit 0 at 17:44:43. The release runs followed on the
same build, one at a time.

The final DEFs of releases 1.0, 1.1 and 1.2 are byte for byte those of run 019, and that of
release 1.3 is byte for byte the one of run 020's development build. The GDS files differ from run
019's in their date stamps alone: ``scripts/check_masks.py`` compared each of the three against run
019's, layer by layer, and found no layer that differs (43 layers each). ``stall.png`` drawn from
this build has the same pixels as run 020's.

Sign-off command
----------------

From ``make signoff``::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 (excerpt)::

    PASS  equiv        6 of 6 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 245 s
    PASS  frozen       26 of 26 items passed, 258 s
            note: netlist: frozen.except allows 28 changes
            note: layer/M1: frozen.except allows 58 changes
            ...
            note: layer/M7: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  drc          3 of 3 items passed, 511 s
    PASS  sdc          21 of 21 items passed, 665 s
            note: the design's flow.sdc names constraints/tce_func.sdc, which the main [[mode]] does not list
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``sdc`` note is expected. The stage resynthesizes the patched RTL under release 1.0's
functional constraints, for the equivalence reference and the plan, and times its taps on release
1.2's database, which has no snapshot path. Sign-off reads release 1.3's own modes, whose
``constraints/tce_stall_func.sdc`` adds the snapshot's bound.

Before and after
----------------

Release 1.2 against release 1.3, both from this run's sign-off reports and final netlists
(``scripts/release_table.py``)::

    ================================  ======  ======  ======
    Figure                            1.2     1.3     Change
    ================================  ======  ======  ======
    Cells added by the stage          -       0
    Nets routed by the stage          -       60
    Placed cells                      72953   72953   +0
    Utilization (%)                   73.7    73.7    +0.0
    Setup slack, functional, SS (ps)  11.7    11.7    +0.0
    Setup slack, functional, TT (ps)  124.6   123.9   -0.7
    Setup slack, functional, FF (ps)  173.9   174.0   +0.1
    Hold slack, functional, SS (ps)   14.4    14.3    -0.0
    Hold slack, functional, TT (ps)   10.2    10.2    +0.0
    Hold slack, functional, FF (ps)   3.1     3.1     +0.0
    Setup slack, shift, SS (ps)       318.0   317.8   -0.1
    Setup slack, shift, TT (ps)       434.2   434.2   -0.1
    Setup slack, shift, FF (ps)       497.6   497.1   -0.5
    Hold slack, shift, SS (ps)        14.4    14.3    -0.0
    Hold slack, shift, TT (ps)        10.2    10.2    +0.0
    Hold slack, shift, FF (ps)        3.1     3.1     +0.0
    clk insertion, SS (ps)            288.8   288.8   +0.0
    clk insertion, FF (ps)            195.8   195.8   +0.0
    Clock skew (ps)                   35.8    35.8    +0.0
    Port register skew (ps)           15.6    15.6    -0.0
    Power, TT (mW)                    66.05   66.05   +0.00
    Leakage, TT (mW)                  1.567   1.567   -0.000
    Clock power, TT (mW)              7.15    7.15    +0.00
    IR drop (%)                       1.21    1.21    +0.00
    Wire length (um)                  371171  371845  +674
    SLVT share of cells (%)           9.87    9.87    +0.00
    ================================  ======  ======  ======

These are run 020's figures, as the layout is the same. The fix's own paths, the slack of every
tapped net and the cells used by function are in run 020's record. None of the ten worst setup
paths of the views moved by more than 0.4 ps (``make worst-paths`` against release 1.2's list,
worst 6.0 ps against 6.3 ps).

Masks (``make check-masks``, release 1.3's GDS against release 1.2's)::

    check_masks: 43 layers compared in 62 s, 12 differ, report in build/stall/checks/masks/masks.txt
    check_masks: metal layer 20/0 M2 differs (xor 1.235304 um2, 0 texts)
    ...
    check_masks: metal layer 70/0 M7 differs (xor 0.616128 um2, 0 texts)
    check_masks: PASS, only metal and via layers differ

M2 to M7 and V1 to V6 are new masks. Every base layer, M1, M8 and M9 are release 1.2's.

.. image:: stall.png

The west of the die in release 1.3, dimmed, with the stall flag's wiring in yellow and the used
spares circled in red (``make stall STALL_TARGETS=stall-picture``, west crop).

Own checks
----------

Every own check passed on the four layouts. On release 1.3::

    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass (insertion 309.4 ps, skew 37.0 ps, 589 port registers within 33.7 ps)
    reset check, rtl / synthesized / final: pass
    check_scan: 15052 flops in 16 chains, longest 1044, shift simulation apb_pclk 0.3 s, clk 7.2 s
    check_scan: 15,052 flops on chains, 16 kept off scan by the flow's exclusions, 109 unused spares, 0 off the chains
    check_views: func and shift at ss, tt and ff pass
    check_targets: 14 of 14 checks pass
    check_floorplan: 9 of 9 abstract checks pass
    check_handoff_sdc: 7 of 7 checks pass, in each of the six files
    worst_paths: PASS, 0 of the 10 worst setup paths miss setup, worst 6.0 ps
    check_spares: 1544 spares in 164 clusters (48 full, 16 channel, 100 slvt), furthest register
        19.83 um (u_csc.luma_product[1][0][8]$_DFF_P_), widest cluster 5.40 um (c15_00), 25 used: pass
    check_masks: PASS, only metal and via layers differ

On releases 1.0 to 1.2 the own checks gave run 019's results.

Release bars
------------

``signoff run --release`` on the same build, one configuration at a time::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_stall: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's run ended at 17:59:16, release 1.1's at 18:13:08, release 1.2's at 18:27:19 and
release 1.3's at 18:41:39. Each report says ``"release": true``, and each ``record`` passed 23 of
23 against the recorded figures.

CI
--

CI on df76d5c passed in 29 minutes 30 seconds before this run. ``.ci/run`` builds the four layouts
through detailed routing and runs lock, design, bench, coverage and mutants for the four
configurations; its run on the commit that adds this record is in run 022.

Not run here: ``make bench-bad`` (77 minutes over three releases, run once in run 020), and the
checks added after df76d5c (the table of spares left and the proofs of the stall flag's
equivalent mutants, run 022), which CI runs.
