Run 006: first whole sign-off
=============================

The routed layout of run 005 went through the whole sign-off command, every check in both modes
and at SS, TT and FF, and then through the project's own checks:

::

    make BUILD=build/pd SIGNOFF_OUT=build/pd/signoff_whole signoff

It ran at RTL be53e21 with the flow at commit 14748e6 and took 13 minutes for the command. The
first attempt stopped in the netlist checks because a clock buffer and the net it drives had the
same name, which Verilog can't hold. The flow now names the buffers apart (commit 14748e6), and
the run below is the second.

Verdict
-------

::

    SIGNOFF FAIL tce (not signed off): 25 passed; failed: structure, drc, slack, record;
        not applicable: frozen, antenna, rebuilt, levels, faults

Timing in the functional mode, the clock tree, routing, LVS, the grid, IR drop, power, equivalence
and the gate-level runs all passed. The failing items:

=============================  ==================================================================
Item                           Figure and cause
=============================  ==================================================================
slack output_setup/shift/*     -260 ps at SS (-184 TT, -141 FF), apb_presetn to apb_pready. In
                               shift mode scan_mode passes the reset port through to the ready
                               output, and the 2 ns bound on the reset ports left nothing beside
                               the port's own 2 ns output budget.
drc rule/M7.W.2                118 markers of M7's 640 nm width limit, at the grid's stacked vias
                               from M6 to M9, which landed on M7 as wide as the 1.6 um M9 strap.
drc rule/V6.S.1-2-3            1,258 markers of the 45 nm V6 spacing in the same stacks.
structure unread_input         12 unread inputs, apb_paddr[1:0] and apb_pwdata[31:22], which the
                               register map leaves unused and no [[allow]] lists.
record                         runs/signoff.csv has no row yet.
=============================  ==================================================================

Figures of the run (the slow corner, SS, unless named):

::

    setup_slack_func_SS_ns 0.015808     u_search.u_cand.staged_endpoints[81] to palettes[1469]
    setup_slack_func_FF_ns 0.17323
    hold_slack_func_FF_ns 0.00871       apb_pwdata[0] to u_regs.coef_apb[91]
    clock_latency_ns 0.28222  clock_skew_ns 0.028681  port_skew_ns 0.0089  clock_slew_ps 32.6
    ir drop/VDD pass 0.91614 % (at most 2)    ir drop/VSS pass 0.97357 % (at most 2)
    power_mw 66.18 (macros 30.73, clock 7.12, leakage 1.56), workload at TT
    router_violations 0  drc_violations 1376  utilisation_pct 75.3  placed_cells 80269

The project's own checks gave: floorplan 27 of 27, clock 3 of 3, scan shift 16 of 16 chains,
the four-state reset check on the RTL and the synthesized netlist pass. On the final netlist the
reset check failed on ``scan_out``, which carries the last flop of each chain and has no reset.
The timing views failed their agreement with flat timing by 14 to 36 ps on the input arcs,
because they were written with the 5% derates of the constraints, which the check and a user of
the views apply themselves. Their clock latencies agreed within 0.02 ps.

Fixes and the run of the failing groups
---------------------------------------

* The shift constraints bound apb_presetn to apb_pready at 4 ns, the scan budget beside the
  port's.
* The grid got M7 straps of 0.544 um under the M9 straps, with vias from M6 to M7, M7 to M8 and
  M8 to M9 at cut pitches of 78, 78 and 114 nm, in place of the stacks.
* The timing views are written without derates or uncertainty.

The layout was built again and the timing, layout and DRC groups ran again
(``--only timing,layout,drc``, 14 minutes). Every item passed but the pending rows that no longer
had anything under them, which were then removed:

=====================================  ===============  ===============
Figure                                 Whole run        Groups again
=====================================  ===============  ===============
Setup, func SS (ps)                    +15.8            +7.5
Setup, shift SS (ps)                   -260             +462
Hold, func FF (ps)                     +8.7             +8.6
DRC markers judged                     1,376            0
IR drop, worst rail                    0.97%            1.84%
Clock latency / skew, SS (ps)          282 / 29         282 / 24
=====================================  ===============  ===============

The grid without stacks feeds M7 from M9 only where an M8 strap crosses it, every 21.6 um along
each M7 strap, and the drop almost doubled. Run 007 has the fix. The worst functional path is
now the operand select of the colour conversion (``u_ingress.blk_start`` to
``u_csc.luma_product``), which run 001 already named as short of margin.

What was not checked
--------------------

DRC ran on 47 of the die's 231 windows, as sign-off chooses. The RAMs are black boxes in DRC and
LVS, and their timing views are typical only, so paths through them and the IR figures are
estimates.
