Run 011: timing views against flat timing
=========================================

Runs 008 and 009 left one project check failing. The Liberty views' hold arcs of ``apb_paddr[5]``
and ``apb_paddr[4]`` were more pessimistic than flat extracted timing of the same layout, by up to
17.4 ps against a limit of 10 ps, while every other arc agreed within 3.3 ps. This run finds the
cause on the layout of run 009 (RTL be53e21, flow fb6f8a5) and writes the views again with the
fix. The layout itself is unchanged.

Cause
-----

The views check times the layout flat in OpenSTA, as sign-off does. We timed the same min path in
the router's own session, which writes the views, with the same netlist, parasitics and zero input
delay at the pin, and compared the two term by term (SS, rising edge at ``apb_paddr[5]``):

==========================================  ==========================  ==========================
Term                                        Flat (sign-off's timer)     View (router's timer)
==========================================  ==========================  ==========================
Driver and slew at the pin                  BUFx4 drive, 11.2 ps        table over the pin's slew,
                                                                        read at 11.2 ps
Port buffer ``input6`` (BUFx2, 15 loads)    31.5 ps at a sharp edge     31.5 ps at a sharp edge
Worst endpoint                              ``u_regs.read_data[2]``     ``u_regs.read_data[10]``
Min data delay to that endpoint             104.2 ps                    86.9 ps
Same path to ``read_data[10]`` in flat      104.9 ps                    86.9 ps
``_085055_`` (AOI331xp33) B1 to Y, fall     27.8 ps                     9.8 ps
Capture clock at ``read_data[10]``          93.4 ps                     93.4 ps
Clock latency stated in the view            78.9 to 94.6 ps             (not part of the arc)
Clock reconvergence pessimism               0                           0
Hold time of the SDFHx1                     4.1 ps                      4.2 ps
Hold margin at a sharp edge                 -6.7 ps                     +10.7 ps
==========================================  ==========================  ==========================

Every term agrees except one gate delay. The AOI331 of the APB read decode has ``apb_paddr[5]``
(net ``net6``) on both A1 and B1. The router's timer lets two inputs of a gate that carry the same
signal switch together, and for the early edge it takes the faster output of both pull-downs
turning on at once. OpenSTA, which sign-off and the views check use, times each input on its own
and reads the kit's B1 table, 26 to 33 ps at these slews. The same gate lies on the early paths of ``apb_paddr[4]`` (on B3), so its margin moved
too. Of the other 27 APB inputs only ``apb_paddr[2]`` moved with the fix (its view hold slack went
from 41.7 to 46.6 ps against 46.5 flat), and it was never near the limit. The other candidates do
not set the two apart. The port buffer (a BUFx2 with 15 loads for ``apb_paddr[5]``, a hold cell
HB1xp67 for ``apb_paddr[4]``) and the capture clock time the same in both timers, the worst
endpoints hang on the ungated ``apb_pclk`` leaves like those of the other APB inputs, and
``apb_paddr[5]`` has no path into ``clk``.

Fix
---

The views now leave the joint switching term out, so that they are timed as sign-off times the
layout. The hook ``before_timing_model`` (see ``tools/``) runs ahead of ``write_timing_model`` in
``flow/timing_model.tcl``. The 10 ps limit and the check are unchanged. The router keeps the term in
every layout stage, where it only makes hold repair more careful than sign-off.

Figures
-------

Views written again from the run 009 layout and checked with ``make check-views`` against the same
netlist and SPEF. Hold slack of each port against ``apb_pclk``, view minus flat:

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                             SS before   SS after    TT before   TT after    FF before   FF after
==============================  ==========  ==========  ==========  ==========  ==========  ==========
``apb_paddr[5]`` hold (ps)      -17.38      +0.03       -12.83      +0.02       -10.44      +0.03
``apb_paddr[4]`` hold (ps)      -10.25      +0.00       -7.78       +0.02       -6.84       +0.02
Worst arc of the view (ps)      -17.38      -3.23       -12.83      -3.26       -10.44      -3.15
Clock latency (ps)              within 0.1  within 0.1  within 0.1  within 0.1  within 0.1  within 0.1
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The worst arc left is the setup arc of ``frame_in[1]`` against ``clk``, 3.3 ps. The check passed at
all three corners::

    953 port arcs in the view, 1199 port and clock pairs compared, sessions 104 s
    worst hold        +3.24 ps at frame_in[1]/clk
    worst setup       -3.26 ps at frame_in[1]/clk
    check_views: ff pass
    check_views: ss pass
    check_views: tt pass

The check-views row leaves ``signoff/pending`` with the closing run, which writes the views from
a clean build.
