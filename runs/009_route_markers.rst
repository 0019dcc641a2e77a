Run 009: the last router markers
================================

Run 008 left six markers on two nets at the M4 pins of the queue RAM ``u_queue.g_slice[5]``:

::

    violation type: Lef58SpacingEndOfLine
        srcs: net:net16547 inst:u_queue.g_slice\[5\].u_ram.u_macro
        bbox = (143.2920, 88.1360) - (143.3080, 88.2400) on Layer M4
    violation type: Metal Spacing
        srcs: net:VSS net:net16547
        bbox = (143.2560, 88.2000) - (143.2920, 88.2240) on Layer M4

The route runs along M4 past the pin into the RAM's supply stripe. Two faults let it through.
The router's own check (``detailed_route -check_only``), whose report the ECO rounds and the CI
gate read, does not see spacing to the RAM's stripes. The full design-rule check of the router
(``drt::check_drc``) finds exactly these six markers in under two seconds. And the ECO stage
preferred a marker report left in its own folder by an earlier run over the route stage's new one,
so even a complete report would not have reached it.

The hook after each detailed route now writes its report from the full check, and the ECO stage
deletes its old report before it starts. Its first round rerouted the two nets and the full check
then found nothing. The layout was rebuilt from the route stage (flow ce5d655 plus these two
commits, 1.5 minutes) and the whole sign-off ran again (11 minutes):

::

    PASS  routing      ... (the only failing item was the stale pending row of run 008)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed

=====================================  ==============  ==============
Figure (sign-off)                      Run 008         Run 009
=====================================  ==============  ==============
Router markers (sign-off's trace)      6               0
Setup, func SS (ps)                    +8.9            +8.9
Hold, func FF (ps)                     +6.3            +6.3
DRC markers judged                     0               0
=====================================  ==============  ==============

The rerouted nets changed no timing figure to the reported precision. With the stale row gone,
``make BUILD=build/pd SIGNOFF_FLAGS=--record signoff`` then ran the command and the project's own
checks on the same layout (18 minutes):

::

    SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan: 27 of 27 checks pass
    check_clock: 3 of 3 checks pass
    RESET XCHECK PASS (RTL, synthesized and final netlist)
    check_scan: 16 of 16 chains pass
    check_targets: 8 of 8 checks pass
    FAIL apb_paddr[5] hold against apb_pclk: view slack -7.209, flat 10.175 (-17.38 ps)
    FAIL apb_paddr[4] hold against apb_pclk: view slack 3.184, flat 13.433 (-10.25 ps)
    check_views: ss FAIL (tt and ff FAIL on apb_paddr[5] alone)

The sign-off command passes, but the views check does not, so the design is not signed off. Its
row stays in ``signoff/pending``. The figures of the run equal those in ``runs/signoff.csv``.
