Run 018: the spare stage of release 1.2 on release 1.1's layout
=================================================================

The spare stage (``eco/spares/``) was developed on a copy of run 017's build folder, so that
releases 1.0 and 1.1 came from the release run itself and only ``build/spares`` was made here::

    make spares SPARES_TARGETS="eco views spares-picture" THREADS=8
    signoff run signoff/tce_spares.toml --record --out build/spares/signoff
    make spares SPARES_TARGETS="<every own check and bad input of the spare build>" THREADS=8 -k

The last layout of the run came from the stage's scripts as committed in cdfabc5, after the
fixes below. The later commits, 2dc1749 to 83dc355, changed the make of the views and the checks,
not the layout. The sign-off, the recorded figures and the checks are from that layout. Run 019
is the clean run of the release.

What the rounds found
---------------------

The first routing round with every other net held stopped at pins that the held wiring shut in
(ten pins), and a plan that kept four sites from every start cell still left 80 router markers
against held nets. Most were shorts on M2 with the spare scan flops and XOR2s, which are the only
spares with M2 shapes of their own (SDFHx1 has four, XOR2x1 two). The plan now reads the start
layout's M2 wiring and seats those masters only where no held M2 comes within 20 nm of their own.
After that change the first round left two markers, and the stage needs four rounds in all
(four spots avoided).

Each round's route is checked for pins without access and for markers. A spot that fails goes to
an avoided list, and the cells are placed again at each cluster's planned point, so the clusters
and the count stay those of the plan. An earlier version planned the clusters again each round,
and the count drifted from 1,277 to 1,569 over 12 rounds as moved clusters left registers out of
reach.

The spare check, written from the plan's rules, found 35 cells more than 5 um from their
cluster's centre, and one cell 44 um away. The placement bounded only the row's distance from the
cluster's point. It now bounds the Manhattan distance to 4.5 um (6 um in the channels, whose gaps
between the RAM pin registers are short), and a cluster whose cells don't all fit within that
moves as a whole.

The first layout that routed clean lost 1.5 ps of hold at one scan input,
``u_search.best_endpoints[18]/SI``, from 6.1 ps to 4.6 ps in the flow's timing. Its leaf had been
chosen for its D and Q margins, and the survey had not read the scan input's. The survey now takes
the worst of D, SI and Q, which leaves 159 of the 385 ``clk`` leaves with the margins, and the
worst hold in the flow's timing came back to 6.0 ps (6.1 ps in release 1.1).

The plan
--------

From ``build/spares/plan/plan.txt``::

    start cells (without fill and taps) 71420, registers 15065
    full clusters 48, moved 21 (most 9.5 um)
    channel clusters 16, moved 11 (most 8.5 um)
    slvt clusters 100, moved 18 (most 8.5 um)
    full clusters added for registers out of reach 21
    spare cells 1544 (2.16% of the start cells), of them ties 328, flops 112
    furthest register from a full or channel cluster 18.45 um
    clk leaves 385, with margins 159, joined 55 (most 3 spare flops), furthest join 25.9 um
    spare flops on leaves behind a clock gate 56
    scan enable nets joined 76
    new nets 328, joined nets 131, planned nets to route 459

The count is 2.2% of the start cells, above the plan's estimate of about 1.5%. The 100 SLVT
clusters over the three units account for 600 of the 1,544 cells, and 21 full clusters were added
where a moved grid point left registers beyond 18.5 um.

Sign-off command
----------------

``signoff run signoff/tce_spares.toml --record`` (excerpt)::

    PASS  frozen       25 of 25 items passed, 288 s
            note: clock_tree: frozen.except allows 112 changes
            note: netlist: frozen.except allows 1544 changes
            note: layer/M1: frozen.except allows 459 changes
            note: layer/M5: frozen.except allows 100 changes
            note: layer/M7: frozen.except allows 40 changes
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cell_area_um2=10725 wire_length_um=3.7117e+05 power_mw=66.049
             setup_slack_ns=0.011652 hold_slack_ns=0.003116 timed_endpoints=62418
    SIGNOFF PASS tce_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held ports, pins, pin order, outline, placement, clock tree and netlist, and every layer
from M1 to M9, with the spare cells and the 459 routed nets as the only exceptions. The figures
were cells added 1,544, removed 0, resized 0, moved 0, and nets rerouted 459, against goals of
1,544 and 459 from the plan. ``structure`` passed with no ``[[allow]]`` entry for the spares, so
none was added.

Own checks on the spare layout
------------------------------

::

    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass
    reset check, rtl / synthesized / final: pass
    check_scan: 15,049 flops on chains, 16 kept off scan by the flow's exclusions, 112 unused spares, 0 off the chains
    check_scan: 16 of 16 chains pass
    check_views: func ss, tt, ff and shift ss, tt, ff pass
    check_targets: 14 of 14 checks pass
    check_floorplan: 9 of 9 abstract checks pass
    check_handoff_sdc: 7 of 7 checks pass, in each of the six files
    check_spares: 1544 spares in 164 clusters (48 full, 16 channel, 100 slvt), furthest register
        19.83 um (u_csc.luma_product[1][0][8]$_DFF_P_), widest cluster 5.40 um (c15_00), 0 used: pass
    worst_paths: PASS, 0 of the 10 worst setup paths miss setup, worst 6.3 ps
    check_reports: 8 of 8 checks pass

The spare check measures from each cluster's centre, the mean of its placed cells, so its furthest
register (19.83 um) lies further than the plan's 18.45 um to the planned points. Every bad input
failed as it must: ``check-spares-load-bad``, ``check-spares-xor-bad``,
``check-spares-channel-bad`` (34 registers of the channel named beyond reach),
``check-scan-dropped-bad`` and ``check-scan-spare-used-bad``. The first ``check-scan`` of the run
could not read the listing, whose leaf and gate columns it did not know; 83dc355 fixed that, and
the run above is the second.

The ten worst setup paths, set beside release 1.1's list (``make worst-paths``)::

       1      6.3 u_reuse.palette_first[57]$_DFFE_PP_/D    -0.4 ps, was 6.7
       2      6.8 u_csc.luma_product[1][2][20]$_DFF_P_/D   +0.5 ps, was 6.3
       3      7.6 u_search.u_cand.palettes[1374]$_DFF_P_/D -0.2 ps, was 7.8
       6      8.3 u_reuse.palette_second[56]$_DFFE_PP_/D   -0.4 ps, was 8.7
    worst slack 6.3 ps against 6.3 ps: +0.0 ps

No path moved by more than 1 ps. Run 019 has the before-and-after table.

Not run here: the bench's bad inputs of the frame statistics copy (``make -C
build/frame_stats/src/tb bad``, about 26 minutes) and the 1.0 bench's (``make -C tb bad``) were run
on the testbench change of d99acb9 before the stage was built, all failing as they must.
