Run 017: release 1.1, make signoff of both configurations and the release bars
==============================================================================

Commit f7228dc, a fresh clone with an empty build folder kept outside the checkout::

    make signoff BUILD=build/flow THREADS=8
    signoff run signoff/tce.toml -D build=build/flow --out build/flow/signoff_release --release
    signoff run signoff/tce_frame_stats.toml --out build/frame_stats/signoff_release --release

``make signoff`` built release 1.0 from the RTL to its views, ran the whole sign-off command on
``signoff/tce.toml`` and the project's own checks, and then made the frame statistics build: the
patched copy, its synthesis, the ECO stage on release 1.0's final database, the ECO's views, the
sign-off command on ``signoff/tce_frame_stats.toml`` and the own checks again on the ECO layout.
It started at 01:18:44 UTC on 2026-12-23; the times are at the end. Run 016, on 2f0b1da, had
passed both sign-offs but not the saturation run, which the make of the ECO's checks could not
start. The build folder
was not kept; the excerpts come from its logs and reports.

The ECO's final DEF, chain listing and plan are byte for byte those of run 016 and of the
development build of run 015, and release 1.0's final DEF that of runs 013 and 014.

Sign-off command
----------------

Release 1.0 (excerpt)::

    N/A   frozen       the configuration freezes nothing
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frame statistics ECO (excerpt)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 199 changes
            note: clock_tree: frozen.except allows 144 changes
    PASS  goals        9 of 9 items passed
            cells_moved 0 (at most 0), cells_resized 0 (at most 0),
            cells_added 970 (at most 1100), cells_removed 199 (at most 205)
    PASS  record       23 of 23 items passed
    figures: ... synth_cells=64475 cell_area_um2=10559 wire_length_um=3.6919e+05 power_mw=65.783
             setup_slack_ns=0.01189 hold_slack_ns=0.003283 timed_endpoints=62418
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` on the same build:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tce_frame_stats: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first took 11 min 25 s (to 02:32:46) and the second 13 min 35 s (to 02:46:21).

The ECO's ``crossings``, ``constrained`` and ``slack`` passed with release 1.0's constraints and
crossing list (13 of 13, 19 of 19 and 36 of 36 items), which covers DR-19.

Before and after the ECO
------------------------

===========================  =====================  =====================
Figure                       Release 1.0 (run 013)  Release 1.1 (run 017)
===========================  =====================  =====================
Synthesized cells            62,944                 64,475
Registers                    14,921                 15,065
Placed cells                 70,638                 71,409
Cells added                  -                      970
Cells removed                -                      199
Cells moved, resized         -                      0, 0
Nets rerouted                -                      1,763
Cell area                    10,459 um2             10,559 um2
Utilization                  72.4%                  72.9%
Wire length                  351,371 um             369,188 um
Setup, func, SS              +11.9 ps               +11.9 ps
Hold, func, FF               +3.3 ps                +3.3 ps
Hold, func, SS               +12.8 ps               +14.1 ps
Shift setup, SS              +472 ps                +318 ps
Clock mean arrival, skew     288 ps, 33.3 ps        288 ps, 34.0 ps
Port registers               15.1 ps                15.4 ps
IR drop VDD, VSS             1.20%, 1.21%           1.20%, 1.21%
Power, TT, workload          65.6 mW                65.8 mW
Longest scan chain           972                    1,044
===========================  =====================  =====================

The worst setup and hold paths of the ECO are release 1.0's own (``u_search.u_cand`` at SS, a
history bank's write data at FF). The shift figure fell because the new ``status_data`` bits feed
``read_data`` on ``apb_pclk``, a path that the shift constraints time at 5 ns with both clocks in
phase; it keeps 318 ps.

Project checks
--------------

Every own check passed on both layouts. On the ECO layout::

    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass            (insertion 304.5 ps, skew 32.2 ps)
    reset check, rtl / synthesized / final: pass
    check_scan: 15049 flops in 16 chains, longest 1044, shift simulation apb_pclk 0.5 s, clk 14.8 s
    check_scan: 16 of 16 chains pass
    check_views: func and shift, ss, tt and ff pass  (latencies within 0.07 ps, arcs within 6.58 ps)
    check_targets: 14 of 14 checks pass
    check_floorplan: 9 of 9 abstract checks pass
    check_handoff_sdc: 7 of 7 checks pass, in each of the six files
    stats_saturation +test=stats_saturation +period_ns=0.6734 pass 179.64 s

The ten worst paths on the hand-off views, against release 1.0's list (``make worst-paths`` with
``--against``)::

    change against build/flow/checks/worst_paths/worst_paths.tsv (worst 6.7 ps there):
       1      6.3 u_csc.luma_product[1][2][20]$_DFF_P_/D   -0.4 ps, was 6.7
       2      6.7 u_reuse.palette_first[57]$_DFFE_PP_/D    -0.1 ps, was 6.8
       3      7.3 u_csc.luma_product[0][1][18]$_DFF_P_/D   -0.1 ps, was 7.4
       4      7.8 u_search.u_cand.palettes[1374]$_DFF_P_/D +0.0 ps, was 7.8
       5      8.0 u_search.u_cand.palettes[1470]$_DFF_P_/D -0.0 ps, was 8.0
       6      8.7 u_reuse.palette_second[56]$_DFFE_PP_/D   +0.7 ps, was 8.0
       7      8.9 u_csc.luma_product[0][0][17]$_DFF_P_/D   not among the other list's paths
       8      9.0 u_search.u_cand.palettes[1466]$_DFF_P_/D -0.0 ps, was 9.0
       9      9.1 u_csc.luma_product[0][1][17]$_DFF_P_/D   not among the other list's paths
      10      9.1 u_search.u_cand.palettes[1471]$_DFF_P_/D not among the other list's paths
    worst slack 6.3 ps against 6.7 ps: -0.4 ps

The bad inputs of the own checks are not part of ``make signoff``. In CI they run on the release
build, and the scan chain moved across domains on the ECO build as well. On run 015's ECO build
(9a2737c) the bad inputs of the views, targets, abstract, pitch, hand-off SDC and scan domain
checks failed as they must. The fifteen bad inputs of the patched
bench (``make -C build/frame_stats/src/tb bad``, ten of them faults of the frame statistics) all
failed as they must on the same copy; that takes 16 minutes and is not part of ``make signoff``.

Not checked or weak
-------------------

- Six of the patched bench's new self-checks have not been seen to fail on a bad input: a frame
  closed before its pair was read, the last beat not at the aimed edge, no frame closing between
  the two reads, no ``apb_pslverr`` at a reset release, no APB reset inside a handshake, and no
  refused write with a history bit pending.
- The closing-cycle case is aimed from the ports, at one clock ratio and one phase window. That a
  write starts no handshake is seen only from its missing wait states and the STATUS bits that
  survive it.
- A decision registered in the closing cycle counts for the closing frame in the RTL, but no run
  reaches that case, and the pipeline may never produce it.
- Release 1.0's own bench does not catch an APB reset that leaves the STATUS handshake waiting
  (``tests/cases/apb_reset_waiting_kept.patch`` in the patched copy); only the new ``reset_apb``
  case of the patched bench does.
- The mutants of the ECO configuration are the sign-off command's own draw; two of them lie in
  the frame statistics logic.
- The ECO finds changed registers by simulated words and by the list in
  ``eco/frame_stats/changed_registers.txt``; the equivalence checks prove the result, not the
  selection.

Times
-----

``make signoff`` ran from 01:18:44 to 02:21:21 UTC (62 min 37 s): release 1.0's build, sign-off
and own checks first, then the ECO's. The own checks ran three at a time, and the saturation run
took 180 s of it. ``.ci/run`` ran beside it from another fresh clone of f7228dc and passed in
20 min 41 s.
