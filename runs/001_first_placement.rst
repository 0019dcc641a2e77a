Run 001: first synthesis and placement of the full RTL
======================================================

The whole design at RTL commit fb24621 went through synthesis, floorplan, power grid, scan swap and
placement with setup repair, with the flow at commit 72add28 (``make flow``, 8 threads, about a
minute from a clean build folder). It was the first run on the full RTL, and it sets the outline
until RTL freeze.

Synthesis
---------

Synthesis gave 62,955 cells, 14,921 of them registers, in 13,178 um2 with the eleven RAMs
(4,775 um2). Its own estimate, which counts a clock tree, misses the clock by 78 ps on the candidate
unit's palette sums. 10.4% of the cells are SLVT. The netlist is proved equal to the RTL
(``make equiv``: exit 0 in 17 s).

The count per unit comes from a second build that keeps the modules (``make synth-units``), which
takes 69,785 cells in all, about 11% more than the flat build. The shares are what matter here.

================  =======  =========  =========
Unit              Cells    Registers  Area um2
================  =======  =========  =========
tce_search        40,980   8,030      5,018
  tce_cand        10,023   2,440      1,379
  each tce_lane   2,879    308        302
tce_reuse         10,868   1,760      1,293
tce_csc           5,451    452        588
tce_queue         4,399    1,763      2,613
tce_egress        3,406    1,408      578
tce_hist          2,135    704        3,054
tce_regs          1,261    500        197
tce_ingress       840      284        123
tce_frame_reg     16       16         5
tce_reset_sync    6        4          1
top level         423      0          23
================  =======  =========  =========

At L = 8, the top of its range, the design is at about 63,000 synthesized and 69,000 placed cells,
below the 80,000 that the plan expected.

Floorplan and placement
-----------------------

The core is sized from the synthesized area at 63%: die 208.98 x 104.49 um, core 206.82 x 102.33 um.
The plan's regions scale with the core, and at this size the history row's 72.5 um would leave
2.8 um channels. The row therefore takes the 6 um minimum and ends at 79.96 um, and the queue row
follows with its 7 um minimum and ends at 159.48 um. Pins sit every four M4 tracks on the west and
east edges.

============================  =========  ==========
Placement                     Before     After
                              repair     repair
============================  =========  ==========
WNS, clk (ps)                 -62.3      +23.8
TNS (ps)                      -10,380    0
Endpoints that fail           516        0
Hold WNS, ideal clocks (ps)              +24.4
============================  =========  ==========

Cells, taps and RAMs fill 71.5% of the core after repair. A global route of the placed design
overflows nowhere. It uses 15% of the tracks, and its tightest gcell (126.5, 41.0 um) is at 85% of
what detailed routing can fill. ``make check-floorplan`` passes
all 27 checks, and ``make early`` ends with SIGNOFF PARTIAL (lock, placement taps, sdc, constrained
and exceptions pass).

The ten worst endpoints of clk after repair, with the stages of logic on each path:

=======  ============================================  ===========================================  ======
Slack    Start                                         End                                          Stages
=======  ============================================  ===========================================  ======
+23.8    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1272]               22
+24.1    u_reuse.u_eval_odd.distance[0][0][1]          u_reuse.u_eval_odd.colour_error[0][17]       19
+25.6    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1181]               22
+26.4    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1278]               22
+26.5    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1182]               22
+27.3    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1176]               22
+27.6    u_search.u_cand.staged_endpoints[33]          u_search.u_cand.palettes[1276]               22
+28.0    u_search.g_lane[2].u_lane.u_pixel_eval        u_search.g_lane[2]...colour_error[1][17]     16
         .distance[1][0][3]
+28.5    u_reuse.u_eval_even.distance[0][0][2]         u_reuse.u_eval_even.colour_error[0][16]      17
+28.5    u_ingress.blk_start                           u_csc.luma_product[0][0][20]                 23
=======  ============================================  ===========================================  ======

The palette path is an add and a three-way carry chain from one endpoint register of the candidate
unit into the palette registers (``MAJx2``, ``FAx1`` and ``XOR2`` cells, 592 ps of 616). The
evaluator paths square three 8-bit channel distances and add them in one stage.
``u_ingress.blk_start`` selects the operands of every product of the colour conversion. None misses, but each has under 5% of the period in
hand before the clock tree and routing take their share.

What was not checked
--------------------

There is no clock tree yet, so hold, skew, insertion and the port-register offsets (DR-11) are
open. Scan chains are not stitched, so shift-mode paths through SI are not timed. The grid is
connected (``check_power_grid``), but its drop and its upper vias, whose V6 cut pitch pdngen widened
to 0.322 um, are judged only at sign-off. The synthesis notes an x in the RTL
(``rtl/tce_regs.sv`` line 168, a read of ``coef_apb`` that can pass its end), so the equivalence
job lets the RTL's x take any value.
