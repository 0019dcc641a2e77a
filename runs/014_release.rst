Run 014: release 1.0
====================

Commit 2190076, tagged ``v1.0``: a fresh clone with an empty build folder, kept outside the
checkout, then the release bars on the same build::

    make signoff BUILD=build/flow THREADS=8
    signoff run signoff/tce.toml -D build=build/flow --out build/flow/signoff_release --release

``make signoff`` ran from 17:57:29 to 18:30:45 UTC on 2026-12-22 (33 min 16 s, beside a ``make
ci`` of four threads on the same machine) and ended with status 0; ``--release`` took 11 minutes
and ended with status 0. The build folder was not kept; the excerpts come from the run's log.

Sign-off command, in ``make signoff`` and again with ``--release`` (excerpt)::

    PASS  record       23 of 23 items passed, 0 s
    figures: ... synth_cells=62944 die_area_um2=21836 core_area_um2=21164 cell_area_um2=10459
             wire_length_um=3.5137e+05 power_mw=65.609 period_ns=0.6734 setup_slack_ns=0.01189
             hold_slack_ns=0.003283 timed_endpoints=61842 exceptions=17 excepted_endpoints=2209
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks in ``make signoff`` (excerpt)::

    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass
    reset check, rtl: pass
    reset check, synthesized: pass
    reset check, final: pass
    check_scan: 16 of 16 chains pass
    check_views: func ff pass     (and func ss, func tt, shift ff, shift ss, shift tt)
    check_targets: 14 of 14 checks pass
    check_floorplan: 9 of 9 abstract checks pass
    check_handoff_sdc: 7 of 7 checks pass (build/flow/views/tce_func_ss.sdc)   (and the other five)
    worst_paths: PASS, 0 of the 10 worst setup paths miss setup, worst 6.7 ps

Every figure of the sign-off command equals run 013's, which the record check confirms against
runs/signoff.csv. The build was compared with run 013's, made from 2c7dc00 with the same flow
inputs: the final DEF, the LEF abstract and the SS Liberty view are byte for byte the same. The
GDS differs only in the date stamps of its library and structure records. The hand-off SDC
``tce_func_ss.sdc`` holds the same lines, but the three derates of the queue RAM cell and the
three of the history RAM cell come out in the other order; the timer writes them in no fixed
order. The file is correct either way, but not reproducible byte for byte; see runs/README.rst.

The ten worst setup paths are those of run 013 (runs/013_closing_run.rst), worst 6.7 ps on the
flow's extraction and +11.9 ps on sign-off's.

``make ci`` ran beside it from a fresh clone of the same commit through ``.ci/run`` with an empty
HOME: exit 0 in 11 min 31 s, every bad input failing as it must, and ``signoff run --only
lock,design,bench,coverage,mutants`` PARTIAL with its five groups passed.
