Run 005: first detailed route
=============================

The clock tree of run 004 went on through global route, repair on its wires at SS and FF,
detailed route, fill and the ECO stage, at RTL be53e21 with the flow at commit 14748e6
(``make flow views``, 8 threads, about six minutes from the synthesized netlist).

RAM pins
--------

The first detailed route left 1,320 markers, all but a few of them on M4 at the left or right
edge of the seven queue RAMs, against their VDD and VSS stripes:

::

    violation type: Short
        srcs: net:_015114_ net:VSS
        bbox = (119.0880, 69.8400) - (119.1130, 69.8640) on Layer M4
    [WARNING DRT-9910] 1320 violations are left after 5 rounds; this layout does not close.

A RAM pin is a 24 nm square on the macro's edge, and the RAM's supply stripes start 24 nm inside
it. The queue RAMs had landed with their pins exactly on M5 tracks, so the router reached each
pin by a via from M5, whose M4 landing runs past the pin into the stripes. The history RAMs,
whose pins lay off the tracks, were reached along M4 and routed clean. The floorplan now moves
each RAM east by less than one M5 pitch, so that its pins lie midway between two M5 tracks.
Where two RAMs stand back to back and no longer abut, they are kept the wide-metal spacing of M4
(72 nm) apart, since a gap of a few nm between their obstructions is itself a marker. The
channels grow by at most 0.05 um, and the queue row ends at 160.03 um instead of 159.48 um.

One pin of ``u_queue.g_slice[5]`` was still reached badly (three markers). The ECO stage now takes
the wires off every net that a marker names and routes it again with another seed, which cleared
it in the second round.

=======================================  ==========  =========  ==========  =========
Detailed route                           Markers     Markers    Setup WNS   Hold WNS
                                         after       after      extracted   extracted
                                         route       ECO        (ps)        (ps)
=======================================  ==========  =========  ==========  =========
Pins on M5 tracks                        1,320
Pins between tracks, backs 8 nm apart    10
Pins between tracks, backs 72 nm apart   3           0          +10.3       +9.0
=======================================  ==========  =========  ==========  =========

Timing is taken from the SPEF that the flow writes and reads back, at SS and FF together. The
route stage's own repair works on global-route estimates and left hold at +4.6 ps on extracted
wires; the ECO repair took it to +9.0 ps with 1,629 more hold buffers. Global routing ends with
no overflow, 17% of the tracks used, and its tightest gcell at 92% of what detailed routing can
fill. The routed design has 80,269 placed cells (fill and taps aside) in 75% of the core.

=========================  ==============  ===============  ===============
Stage                      Setup WNS (ps)  Hold WNS (ps)    Cells added
=========================  ==============  ===============  ===============
Placement (ideal clocks)   +17.0           +7.3
Clock tree (estimates)     +11.5           +10.0            8,136 hold
Route (extracted)          +10.3           +4.6             2,176 hold
ECO (extracted)            +10.3           +9.0             1,629 hold
=========================  ==============  ===============  ===============

The routed layout is ``routed.png`` in this folder (``make routed-picture``).

What was not checked here
-------------------------

The flow's timing has no crosstalk and reads one set of RC rules for both corners. Sign-off's
own extraction and timing are in run 006. The ``check_setup`` list of the routed design has two
unconstrained endpoints, the first stages of the reset synchronizers, which the constraints bound
by ``set_max_delay`` alone. The CI gate allows exactly those.
