Integration notes
=================

Chalcedony-TCE is delivered as a hard macro for four side-by-side instances,
one per 4K120 stream. This page is for the team that places the instances
and connects them. Ports and registers are in doc/interface.rst.

Placement and abutment
----------------------

The macro is a rectangle twice as wide as tall. Pixel and history ingress
pins are on the west edge and egress pins on the east edge. Each ``pix_``
pin sits at the same offset from the south edge as its ``enc_`` partner,
and ``frame_in[i]`` at the same offset as ``frame_out[i]``. Two instances
placed side by side with no offset therefore have ``frame_out`` of the west
instance facing ``frame_in`` of the east one, and the sideband chains with
straight wires. The sideband register has no reset, so the chain keeps
running while one instance is in reset.

APB, scan and reset pins are on the south edge, and ``clk`` within 2 um of
the southwest corner, where the media engine's clock spine ends. Signals
use M1 to M7 only, and the supply pins are on M9, so the parent can route
over the macro on M8 and M9 only for power.

Clocks and timing views
-----------------------

The Liberty views at SS, TT and FF state the insertion delay of ``clk`` from
its pin to the registers. The parent balances its tree to that latency.
Port budgets count from the mean clock arrival at the registers:

==================  ===========  ============
Ports               Input delay  Output delay
==================  ===========  ============
``pix_*``,          270 ps       270 ps
``hist_*``
``enc_*``           300 ps       300 ps
``frame_*``         240 ps       240 ps
``apb_*``           2.0 ns       2.0 ns
``scan_*`` (shift)  2.0 ns       2.0 ns
==================  ===========  ============

Minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. ``apb_pclk`` is asynchronous to ``clk``, and the
macro synchronizes every crossing itself.

Resets and streams
------------------

``rst_n`` and ``apb_presetn`` may be asserted and released at any time. Each
is synchronized inside the macro on its own clock, so both clocks must run
for a reset to act. ``rst_n`` resets both ends of the pixel, history and
egress streams: the media engine drops ``pix_tvalid`` and ``hist_tvalid``
while it is low, and starts both streams at a frame boundary afterwards. The
history stream must never wait for pixels to be accepted, because every
block waits for its record.

Software sequence
-----------------

For each frame whose settings change, software writes ``CTRL``,
``THRESHOLD`` and the coefficients, writes 1 to ``APPLY``, and waits until
``APPLY`` reads 0 before the frame's first block is presented. After a core
reset the macro copies the settings as they stand, so settings programmed
before the reset stay in force.
