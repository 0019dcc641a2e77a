Runs
====

Each run below that decided something has a record beside this table. Timing is at SS (0.63 V,
100 C) under the functional constraints, worst over both modes where sign-off ran. Up to
placement it rests on ideal clocks and wires estimated from the placement, at the clock tree on
the built tree and estimated wires, and from routing on on extracted parasitics. The RAMs have
typical views only, so figures on paths through them are estimates. DRC counts the router's
markers in the flow's rows and the kit's deck in sign-off's rows.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Cells
   * - `001 <001_first_placement.rst>`_
     - fb24621
     - 72add28
     - placement
     - +23.8
     - 0
     - +24.4
     - 0
     -
     - 15,132 um2, 71.5% of the core
     - 62,955 synthesized, 68,697 placed
   * - `002 <002_reset_bound.rst>`_, before
     - fb24621
     - 72add28, varied
     - synthesis
     - -206 (estimate)
     -
     -
     -
     -
     - 13,033 um2 with the RAMs
     - 60,773
   * - `002 <002_reset_bound.rst>`_, after
     - fb24621
     - 72add28
     - synthesis
     - -78 (estimate)
     -
     -
     -
     -
     - 13,178 um2 with the RAMs
     - 62,955
   * - `003 <003_threshold_voltage.rst>`_, SLVT free in repair
     - fb24621
     - 72add28, varied
     - placement
     - +21.1
     - 0
     -
     -
     -
     - 70.2% of the core
     - 67,803 placed, 26.1% SLVT
   * - `003 <003_threshold_voltage.rst>`_, threshold held
     - fb24621
     - 72add28
     - placement
     - +23.8
     - 0
     - +24.4
     - 0
     -
     - 71.5% of the core
     - 68,697 placed, 9.7% SLVT
   * - `004 <004_clock_tree.rst>`_
     - be53e21
     - 14748e6
     - clock tree
     - +11.5
     - 0
     - +10.0 (SS and FF)
     -
     -
     - 15,704 um2, 74% of the core
     - 8,136 hold buffers added
   * - `005 <005_first_route.rst>`_
     - be53e21
     - 14748e6
     - detailed route and ECO
     - +10.3
     - 0
     - +9.0 (SS and FF)
     - 0
     - 0 (1,320 before the RAM pins moved)
     - 15,927 um2, 75% of the core
     - 80,269 placed
   * - `006 <006_first_signoff.rst>`_, whole sign-off
     - be53e21
     - 14748e6
     - sign-off
     - -260 (shift), +15.8 (func)
     - -260
     - +8.7 (FF)
     - 0
     - 1,376
     - 75.3% of the core
     - 80,269 placed
   * - `006 <006_first_signoff.rst>`_, failing groups again
     - be53e21
     - a5ceca5
     - sign-off, timing, layout and DRC
     - +7.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 75.1% of the core
     - 79,242 placed
   * - `007 <007_grid_and_ports.rst>`_, whole sign-off, recorded
     - be53e21
     - 1a8192c
     - sign-off: OPEN, structure pending
     - +11.7
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 11,011 um2 of cells, 75.0% of the core
     - 79,744 placed
   * - `008 <008_scan_out_gate.rst>`_, whole sign-off, recorded
     - be53e21 (frozen)
     - ce5d655
     - sign-off: FAIL, routing (6 markers, pending)
     - +8.9
     - 0
     - +6.3 (FF)
     - 0
     - 6 router, 0 deck
     - 10,962 um2 of cells, 74.8% of the core
     - 77,967 placed
   * - `009 <009_route_markers.rst>`_, ``make signoff``, recorded
     - be53e21 (frozen)
     - fb6f8a5
     - sign-off: PASS; own checks: views fail (pending)
     - +8.9
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 10,962 um2 of cells, 74.8% of the core
     - 77,967 placed
   * - `010 <010_hold_buffers.rst>`_, sign-off slack, clocks, power and placement
     - be53e21 (frozen)
     - 558933a
     - sign-off: PARTIAL, the four items pass
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router
     - 10,459 um2 of cells, 72.4% of the core
     - 70,638 placed, 2,477 hold buffers
   * - `011 <011_timing_views.rst>`_, views check on the layout of run 009
     - be53e21 (frozen)
     - 558933a
     - own check: views pass at SS, TT and FF in both modes
     - (run 009)
     - 0
     - (run 009)
     - 0
     - (run 009)
     - (run 009)
     - (run 009)
   * - `012 <012_closing_attempt.rst>`_, make signoff from an empty build
     - be53e21 (frozen)
     - ca8be4f
     - sign-off: FAIL on record alone; shift views and shift hand-off SDC failed, fixed after
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router
     - 10,459 um2 of cells
     - 70,638 placed
   * - `013 <013_closing_run.rst>`_, closing run: make signoff with --record from an empty build, then --release
     - be53e21 (frozen)
     - 2c7dc00
     - sign-off: SIGNOFF PASS, and PASS with --release; every own check passed
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router, 0 deck
     - 10,459 um2 of cells
     - 70,638 placed
   * - `014 <014_release.rst>`_, release 1.0: make signoff from an empty build, then --release
     - be53e21 (frozen)
     - 2190076 (v1.0)
     - sign-off: SIGNOFF PASS, and PASS with --release, record equal to run 013; every own check passed
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router, 0 deck
     - 10,459 um2 of cells
     - 70,638 placed
   * - `015 <015_frame_stats_eco.rst>`_, the frame statistics ECO stage on release 1.0's database
     - be53e21 and ``eco/frame_stats/rtl.patch``
     - 22d073e to 9a2737c
     - ECO stage to the views; sign-off of the ECO: FAIL on ``electrical`` (port buffers), then PASS
     - +6.4 (flow's extraction)
     - 0
     - +6.1 (flow's extraction)
     - 0
     - 0 router
     - 10,559 um2 of cells
     - 970 added, 199 removed, 0 moved
   * - `016 <016_closing_attempt.rst>`_, closing attempt of release 1.1: make signoff of both configurations from an empty build
     - be53e21 and ``eco/frame_stats/rtl.patch``
     - 2f0b1da
     - sign-off of both: SIGNOFF PASS; the saturation run failed to start inside the ECO's make
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router, 0 deck
     - 10,559 um2 of cells
     - 71,409 placed
   * - `017 <017_release_1_1.rst>`_, release 1.1: make signoff of both configurations from an empty build, then --release on each
     - be53e21 and ``eco/frame_stats/rtl.patch``
     - f7228dc
     - sign-off of both: SIGNOFF PASS, and PASS with --release; every own check passed on both layouts
     - +11.9
     - 0
     - +3.3 (FF)
     - 0
     - 0 router, 0 deck
     - 10,559 um2 of cells
     - 71,409 placed
   * - `018 <018_spare_stage.rst>`_, the spare stage of release 1.2 on release 1.1's database
     - be53e21 and ``eco/frame_stats/rtl.patch``
     - cdfabc5 to 83dc355
     - spare stage to the views; sign-off of the spares: SIGNOFF PASS; every own check passed
     - +11.7
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 10,725 um2 of cells
     - 1,544 added, 459 nets routed, 0 moved
   * - `019 <019_release_1_2.rst>`_, release 1.2: make signoff of the three configurations from an empty build, then --release on each
     - be53e21 and ``eco/frame_stats/rtl.patch``
     - aab34bb
     - sign-off of all three: SIGNOFF PASS, and PASS with --release; every own check passed on the three layouts
     - +11.7
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 10,725 um2 of cells
     - 72,953 placed
   * - `020 <020_stall_stage.rst>`_, the stall flag of release 1.3 on run 019's release 1.2 build (development build, not a release)
     - be53e21 with ``eco/frame_stats/rtl.patch`` and ``eco/stall/rtl.patch``
     - 7599762 (stage), 24530f3 (bench)
     - sign-off of ``tce_stall``: SIGNOFF PASS; every own check of the stall build passed
     - +11.7
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 10,725 um2 of cells
     - 0 added, 60 nets routed, 0 moved
   * - `021 <021_release_1_3.rst>`_, release 1.3: make signoff of the four configurations from an empty build, then --release on each
     - be53e21 with ``eco/frame_stats/rtl.patch`` and ``eco/stall/rtl.patch``
     - df76d5c
     - sign-off of all four: SIGNOFF PASS, and PASS with --release; every own check passed on the four layouts
     - +11.7
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 10,725 um2 of cells
     - 72,953 placed; 0 added, 60 nets routed, 0 moved
   * - `022 <022_stall_checks.rst>`_, checks of release 1.3 added after the release: proofs of the stall flag's equivalent mutants, the table of spares left, the core-reset sweep over every phase
     - as run 021
     - a656767
     - proofs: 2 equivalent, bad input not equivalent; bench, coverage, mutants and gatesim of the new bench pass on the development build
     - +11.7
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck
     - 10,725 um2 of cells
     - unchanged
   * - `023 <023_fast_survey.rst>`_, survey: release 1.3's final layout timed at the grade's 612.2 ps
     - release 1.3 (df76d5c)
     - 3b02bce (survey scripts)
     - timing of the final layout
     - -55.3 (flow's SPEF), -49.5 (sign-off's extraction)
     - -42,009
     - -
     - -
     - -
     - as release 1.3
     - 72,953, 9.9% SLVT
   * - `024 <024_fast_vt_swaps.rst>`_, grade: Vt swaps in every repair
     - 1.3 patched, at 612.2 ps
     - before 120e24d
     - ECO
     - -0.04
     - -0.0
     - +6.2
     - -
     - 0 router
     - 73%
     - 72,458, 32.9% SLVT
   * - `025 <025_fast_vt_recovery.rst>`_, grade: Vt swaps from the tree on, SLVT recovery, 8 ps margin
     - as 024
     - 120e24d
     - ECO
     - -1.5
     - -3.6
     - +6.2
     - -
     - 0 router
     - 73%
     - 72,679, 15.9% SLVT
   * - `026 <026_fast_useful_skew.rst>`_, grade: useful skew on the candidate palettes
     - as 024
     - 120e24d, 56589f9
     - ECO
     - +2.5
     - 0
     - +5.9
     - -
     - 0 router
     - 73%
     - 72,245, 13.0% SLVT
   * - `027 <027_fast_spares.rst>`_, grade: rows kept for the spare clusters, spare stage, sign-off
     - as 024
     - ab9e2ca
     - sign-off (clock slew failed)
     - +12.4 (sign-off), +7.7 (flow)
     - 0
     - +3.2 (FF)
     - -
     - 0 router, 0 deck
     - 74.0%
     - 1,530 spares, 12.1% SLVT
   * - `028 <028_fast_grade.rst>`_, grade: its layout, spares, views, checks and sign-off
     - as 024
     - fd81e84
     - sign-off PASS; views check open
     - +10.8 (sign-off), +6.0 (flow)
     - 0
     - +4.6 (FF)
     - -
     - 0 router, 0 deck
     - 10,782 um2 of cells, 74.0%
     - 74,976 placed, 1,479 spares, 12.1% SLVT
   * - `029 <029_release_run.rst>`_, make signoff of releases 1.0 to 1.3 and the grade from an empty build, then --release on the grade and release 1.3
     - as released; grade as 024
     - 54821ca
     - sign-off of five configurations: all SIGNOFF PASS; grade's views check open
     - grade +10.8, release 1.3 +11.7
     - 0
     - grade +4.6 (FF), release 1.3 +3.1 (FF)
     - -
     - 0 router, 0 deck
     - grade 74.0%
     - grade 74,976 placed
   * - `030 <030_fast_port_buffers.rst>`_, grade: BUFx4 port buffers against the open views arc (not taken)
     - as 024
     - 8e0be0f with one setting more
     - spare stage; views check at SS
     - +8.2 (flow, before spares), -4.0 after spares (``hist_tready``)
     - -4.0
     - +5.5
     - -
     - 0 router
     - 73% before spares
     - views arc +2.10 ps
   * - `031 <031_fast_held_ports.rst>`_, grade: the ECO sizes the buffers of ports held constant (``scan_mode`` to a BUFx8)
     - as 024
     - 7d0bf6e
     - sign-off PASS; every project check passes
     - +10.8 (sign-off), +6.0 (flow)
     - 0
     - +4.6 (FF)
     - -
     - 0 router, 0 deck
     - 10,782 um2 of cells, 74.0%
     - 74,976 placed, 1,479 spares, 12.1% SLVT; views arc +2.03 ps
   * - `032 <032_release_1_4.rst>`_, release 1.4: make signoff of releases 1.0 to 1.3 and the grade from an empty build, then --release on each
     - as released; grade as 024
     - afc555e
     - sign-off of five configurations: all SIGNOFF PASS, every project check passes
     - grade +10.8, release 1.3 +11.7
     - 0
     - grade +4.6 (FF), release 1.3 +3.1 (FF)
     - -
     - 0 router, 0 deck
     - grade 74.0%
     - grade 74,976 placed
   * - `033 <033_reset_crossing.rst>`_, the reset crossing repaired; both grades laid out again, the 1.485 GHz one by the grade flow
     - release 1.3 and ``crossing/rtl.patch``
     - bb3b5e4
     - sign-off PASS for ``tce_std`` and ``tce_fast`` (recorded); every project check passes
     - 1.485 GHz +12.5, 1.6335 GHz +11.2 (sign-off); +5.7 and +8.6 (flow)
     - 0
     - +4.4 and +3.8 (FF)
     - -
     - 0 router, 0 deck
     - 72.5% and 74.3%
     - 71,573 and 75,236 placed, 9.0% and 10.6% SLVT
   * - `034 <034_release_1_4_1.rst>`_, release 1.4.1: make signoff of release 1.0 and both grades from an empty build, then --release on each
     - as run 033
     - 9b1a3e4
     - three configurations: all SIGNOFF PASS with and without --release, every project check passes, in 2 h 0 min
     - as run 033 (the same DEFs)
     - 0
     - as run 033
     - -
     - 0 router, 0 deck
     - as run 033
     - as run 033

``placed.png`` (``make picture``) is the placement of run 013, and ``routed.png`` (``make
routed-picture``) the routed layout of release 1.1 (run 017): RAM rows on the north edge with their
pin channels, the west and east pin bands and the south pins. ``spares.png`` (``make spares
SPARES_TARGETS=spares-picture``) is the layout of release 1.2 with each spare cluster circled:
full clusters in white, channel clusters in yellow and SLVT clusters in magenta. ``stall.png``
(``make stall STALL_TARGETS=stall-picture``, its west crop) is the west of the die in run 020
(run 021's build drew the same pixels),
dimmed, with the wiring that the stall flag adds to release 1.2 in yellow and the used spares
circled in red. The power grid is left out of all of them so that the cells and wires show.
``std.png`` and ``fast.png`` are the final layouts of the 1.485 GHz and 1.6335 GHz grades in run
033, drawn by their spare stages (``build/std/spares/eco/spares.png`` and the same under
``build/fast``) with the same colours as ``spares.png``.

``make ci`` through ``.ci/run`` from a fresh clone of 2190076 with an empty HOME took 11 minutes
31 seconds beside run 014: the flow through detailed routing and the ECO, the gate on the routed
reports, the equivalence of the routed netlist with the RTL, ``signoff run --early`` on the placed
DEF, the floorplan, clock, reset and scan checks, the abstract, the hand-off SDC in three of its
six files, the bad input of each of these and of the instance pitch and the worst-paths list, the
C model's checks, and the bench.

From release 1.1 ``make ci`` also builds the frame statistics ECO through detailed routing on that
database, proves its netlist equal to the patched RTL, runs the scan check and the domain bad input
on it, holds the ``[frozen]`` exceptions to the build, and runs lock, design, bench, coverage and
mutants for both configurations. Through ``.ci/run`` from a fresh clone of f7228dc with an empty
HOME it took 20 minutes 41 seconds, beside the closing run of run 017 on the same machine; alone,
on 9a2737c, it took 14 minutes 31 seconds.

Reproducibility: runs 013 and 014, from the same flow inputs, gave the same final DEF, LEF and
Liberty byte for byte and the same sign-off figures. The GDS differs in its date stamps alone.
The hand-off SDC of run 014 held the RAM cells' derates in another order than run 013's, since the
timer writes them in no fixed order; ``flow/handoff_sdc.py`` sorts them by cell since release
1.0. With that change, ``make check-handoff-sdc`` wrote the six files again on the builds of runs
013 and 014: the two builds' files are byte for byte the same, and each passed 7 of 7 checks.

RTL freeze
----------

The RTL is frozen at commit be53e21. The outline is fixed from its netlist in
``flow/settings.tcl``: die 208.98 x 104.49 um (21,836 um2), core 206.82 x 102.33 um (21,164 um2),
with the netlist's cells and RAMs at 62.7% of the core. An RTL change from here on needs a reason
from a report, a review or a failing test, named in its commit.

From release 1.2 ``make ci`` also builds the spare stage through detailed routing on the frame
statistics layout, runs the spare check and the scan check with their bad inputs on it, runs the
scan check's two new bad inputs and the spare check (which must find no spares) on releases 1.0
and 1.1, holds the spare build's ``[frozen]`` exceptions to it, and runs lock, design, bench,
coverage and mutants for the three configurations. Through ``.ci/run`` from a fresh clone of
aab34bb with an empty HOME it took 22 minutes 26 seconds, beside run 019 on the same machine, and
24 minutes 36 seconds on 2b569bc, which adds the spare check on releases 1.0 and 1.1, beside run
019's release runs.
