Run 003: SLVT share in synthesis and repair
===========================================

The specification allows SLVT in at most 32% of the cells. Synthesis reads the LVT and SLVT
libraries together and picks freely between them, and the router's repair swaps threshold voltage
as readily as it sizes. We measured both steps at RTL fb24621 and flow 72add28, with one setting
varied at a time.

Synthesis without a price on power took SLVT cells for 26.5% of its netlist (16,706 of 62,949).
A price on power in synthesis, with inferred clock gating off so that only the RTL's gates stand,
brings that to 10.4% (6,575 of 62,944) for the same cell count and 0.4% less area.

Placement from that netlist then ran with threshold swaps free and with each cell's threshold held
(``set_opt_config -keep_sizing_vt 1``):

=============================  ===================  ===============
Placement                      Threshold swaps      Threshold held
=============================  ===================  ===============
Cells resized by repair        21,485 (13,051 Vt)   36,932 (0 Vt)
SLVT share of placed cells     26.1%                9.7%
WNS, clk (ps)                  +21.1                +23.8
TNS (ps)                       0                    0
=============================  ===================  ===============

Holding the threshold gave the better slack and left the SLVT share far under the limit, so the
flow keeps it. The floorplan check holds the placed design to 32%.

Not measured: leakage, which sign-off reports at TT once the design is routed.
