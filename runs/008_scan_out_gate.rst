Run 008: scan_out gated by scan_mode, RTL freeze and the whole sign-off
=======================================================================

The four-state reset check on the final netlist of run 007 found every ``scan_out`` unknown in all
1,166 samples after reset. Each chain ended on a flop without reset (chain 15 on
``u_egress.enc_tdata[1]``), whose QN drove the port directly. The RTL ties ``scan_out`` low, so
the stitching stage now puts an AND with ``scan_mode`` between the last flop of each chain and the
port buffer. In functional use the port is held low, as in the RTL, and in shift mode the chain
passes unchanged. The functional false path on ``scan_out`` had no path left and was removed, and
the scan check traces chains through the gate.

The RTL was frozen at be53e21 before this run, and the outline that the flow had sized from its
netlist is now fixed in ``flow/settings.tcl``: die 208.98 x 104.49 um, core 206.82 x 102.33 um
(21,164 um2), where the netlist's 8,500 um2 of cells and 4,775 um2 of RAMs fill 62.7% of the core
(the core height is a whole number of rows).

The layout was rebuilt from the stitching stage at flow ce5d655 (``make BUILD=build/pd flow
views``, 2 minutes 33 seconds) and the whole sign-off ran with ``--record`` (12 minutes):

::

    FAIL  routing      5 of 7 items passed, 460 s
        fail rules/Lef58SpacingEndOfLine/M4: 2 ... inst:u_queue.g_slice[5].u_ram.u_macro and net16547 at 143.300 88.188 um ...
        fail rules/Metal_Spacing/M4: 4 ... VDD and net7402 at 143.274 93.972 um, VSS and net16547 at 143.274 88.212 um ...
    SIGNOFF FAIL tce (not signed off): 27 passed; failed: routing; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

Every other check passed, the structure check too, now that the twelve APB inputs that the
register map leaves unread are listed under ``[[allow]]`` with their reason.

The six routing markers are on two nets at the M4 pins of the queue RAM ``g_slice[5]``, where the
route runs along M4 past the pin into the RAM's supply stripes, as in run 005. The flow's own
router check does not report them (its summary reads 0 markers), so the ECO round, which reroutes
the nets that the router names, left them. They stand in ``signoff/pending``. The fix is an ECO
round on the nets that sign-off's trace names, or a router check that sees the RAM's stripes; it
was not tried in this run.

=====================================  ==============  ==============
Figure (sign-off)                      Run 007         Run 008
=====================================  ==============  ==============
Setup, func SS (ps)                    +11.7           +8.9
Setup, func FF (ps)                    +173            +183
Setup, shift SS (ps)                   +465            +468
Hold, func FF (ps)                     +8.7            +6.3
Clock latency, SS (ps)                 277             293
Skew, SS (ps)                          25              25.5
Worst port register offset (ps)        8.1             11.2
IR drop, worst rail                    1.37%           1.21%
Power at TT, workload (mW)             66.2            65.9
Placed cells                           79,744          77,967
Utilization after layout               75.0%           74.8%
Router markers (sign-off's trace)      0               6
DRC markers judged                     0               0
Final-netlist reset check              fail            pass
=====================================  ==============  ==============

The project's own checks on the same build: floorplan 27 of 27, clock (insertion 314.8 ps, skew
23.1 ps, 588 port registers within 1.7 ps of the mean, by the flow's own count at SS), scan shift
16 of 16 chains, four-state reset on the RTL, the synthesized and the final netlist, and the
routed netlist proved equal to the RTL. The views check is in ``check-views`` below.

The figures on paths through the RAMs, power and IR drop are estimates, because the RAMs have only
typical views and the stated macro power.
