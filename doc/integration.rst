Integration notes
=================

Chalcedony-TCE is delivered as a hard macro for four instances in a row,
one per 4K120 stream. This page is for the team that places the instances
and connects them. Ports and registers are in the interface specification.

The figures below come from one run, named above each table. A later run
replaces them table by table.

Placement and pitch
-------------------

The macro is a rectangle twice as wide as tall. Pixel and history ingress
pins are on the west edge and egress pins on the east edge, all on M4. Each
``pix_`` pin sits at the same offset from the south edge as its ``enc_``
partner, and ``frame_in[i]`` at the same offset as ``frame_out[i]``. The
history pins have no east partner and take their own band above the
sideband. APB, scan and reset pins are on the south edge on M5, and ``clk``
within 2 um of the southwest corner, where the media engine's clock spine
ends. The abstract obstructs M1 to M9 over the whole outline, so the parent
routes no signal over the macro and reaches its supplies only at the M9
pins.

The instances cannot abut. Every ``enc_`` pin of the west instance would
meet the ``pix_`` pin of the east one on the same M4 track and short the two
nets, and a pin on an abutted edge leaves the parent no room to reach it.
Only a move of the data pins to the north and south edges would allow
abutment, and the pin plan keeps them west and east. The instances therefore
stand at a pitch that leaves a routing channel between them.

Between two instances, the ``enc_`` nets of the west one and the ``pix_``
and ``hist_`` nets of the east one must leave the channel at its north or
south end. They run along it on the vertical layers above the pins, M5
(48 nm pitch) and M7 (64 nm), which give 1/0.048 + 1/0.064 = 36.46 tracks
per um. We count 80% of these tracks for signals and leave the rest to the
parent's straps (the block's own M5 straps take about 7% of M5) and to the
via stacks where each net turns off its M4 pin. The channel is sized for
every net leaving at the same end. A keep-out of 1.08 um lines each macro
edge, as around the block's own RAMs. The 16 sideband nets cross the channel
as straight M4 wires on the tracks of their pins and take no vertical track.

The pitch is rounded up to a whole number of the 21.6 um supply mesh pitch,
so that one uniform M9 mesh of the parent lies on the supply pins of every
instance. It is also a whole number of M5 tracks, M9 tracks and placement
sites, so the south pins of every instance stay on the parent's tracks when
the first instance is placed on them. The room beyond the least channel is
free for the parent's repeaters.

.. table:: Instance pitch, run 009 (RTL be53e21, flow fb6f8a5)

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Die                             208.98 x 104.49 um
   Nets leaving each channel       497 (215 ``enc_``, 215 ``pix_``, 67 ``hist_``)
   Least channel                   497 / (0.8 x 36.46) + 2 x 1.08 = 19.20 um
   Instance pitch                  237.60 um (11 x 21.6 um)
   Channel                         28.62 um, crossed by the sideband on M4
   ==============================  =============================================

West of the first instance and east of the last, the parent keeps the same
keep-out and tracks for the nets of that edge (298 on the west, 231 on the
east). The pitch is ``instance_pitch`` in the flow settings. ``make
check-targets`` reads the abstract and the final DEF, places a second
instance at that pitch, and fails on any two nets whose pins come within
their layer's widest spacing. It also recomputes the least channel from the
abstract's pins and the technology LEF, and holds the pitch to the mesh. On
run 009 it passed 14 of 14 checks, and ``make check-pitch-bad`` saw it fail
at an abutted pitch, at one mesh pitch less, and at half a mesh pitch more.

Power
-----

The block's grid has M1 and M2 rails under the cell rows, M5 and M6 straps
every 5.4 um, M8 straps every 10.8 um, and M9 straps every 21.6 um with M7
straps under them. The M9 straps are the supply pins, 1.6 um wide and
running from y = 1.071 to 103.419 um. The block's static drop is measured
from these pins with ideal supplies on them. The specification's limit of 2%
applies per rail to the sum of the parent's drop up to the pins and the
block's own drop, so the parent's share is what the last column leaves.

.. table:: Supplies at TT (0.70 V) on the workload, run 009 (RTL be53e21, flow fb6f8a5)

   ====  ======================  =======  ===============  ===============
   Rail  M9 pins (x of west      Current  Block's drop     Parent's share
         edge, k = 0 to 9)
   ====  ======================  =======  ===============  ===============
   VDD   4.88 + 21.6 k um        94.2 mA  8.41 mV (1.20%)  5.59 mV (0.80%)
   VSS   2.28 + 21.6 k um        94.2 mA  8.48 mV (1.21%)  5.52 mV (0.79%)
   ====  ======================  =======  ===============  ===============

The current is the sign-off power on the workload, 65.9 mW, over 0.70 V.

Clocks and timing views
-----------------------

The Liberty views at SS, TT and FF state the insertion delay of each clock
from its pin to the registers. The parent balances its tree to that latency.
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

.. table:: Clock latency in the Liberty views (ps), run 009 (RTL be53e21, flow fb6f8a5)

   ============  ======  ===============  ===============
   Clock         Corner  Rise, min / max  Fall, min / max
   ============  ======  ===============  ===============
   ``clk``       SS      263.3 / 303.2    279.9 / 329.9
   ``clk``       TT      207.1 / 238.4    218.4 / 254.0
   ``clk``       FF      177.2 / 206.4    185.3 / 218.5
   ``apb_pclk``  SS      79.0 / 94.6      78.3 / 102.9
   ``apb_pclk``  TT      58.8 / 73.6      58.4 / 76.8
   ``apb_pclk``  FF      47.8 / 62.4      47.4 / 63.4
   ============  ======  ===============  ===============

SS is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at 0 C. ``make
check-views`` found these latencies within 0.1 ps of flat extracted timing
at every corner. The hold arcs of ``apb_paddr[5]`` and ``apb_paddr[4]`` are
more pessimistic than flat timing by up to 17.4 ps at SS, against a limit of
10 ps, and stay open.

Resets and streams
------------------

``rst_n`` and ``apb_presetn`` may be asserted and released at any time. Each
is synchronized inside the macro on its own clock, so both clocks must run
for a reset to act. ``rst_n`` resets both ends of the pixel, history and
egress streams: the media engine drops ``pix_tvalid`` and ``hist_tvalid``
while it is low, and starts both streams at a frame boundary afterwards. The
history stream must never wait for pixels to be accepted, because every
block waits for its record. The sideband register has no reset, so the chain
keeps running while one instance is in reset.

Software sequence
-----------------

For each frame whose settings change, software writes ``CTRL``,
``THRESHOLD`` and the coefficients, writes 1 to ``APPLY``, and waits until
``APPLY`` reads 0 before the frame's first block is presented. After a core
reset the macro copies the settings as they stand, so settings programmed
before the reset stay in force.

Test
----

The macro has 16 scan chains of muxed scan flops. Chain 0 holds the
``apb_pclk`` flops and chains 1 to 15 the ``clk`` flops, so no chain crosses
a clock domain. The tester runs them as follows.

* ``scan_mode`` is high for the whole test. It takes ``rst_n`` and
  ``apb_presetn`` past their synchronizers straight to the registers, and it
  lets the chains out on ``scan_out``, which is 0 while ``scan_mode`` is low.
* ``scan_en`` high shifts. Every scan flop then loads its scan input, and
  every clock gate is open. ``scan_en`` low captures.
* Both clocks shift at 200 MHz (5.0 ns), ``apb_pclk`` for chain 0 and
  ``clk`` for the others.
* The tester holds both resets high while it shifts. In scan mode a reset
  held low in a capture cycle clears the registers it clears in operation
  at the next rising edge of its own clock, with no synchronizer delay, and
  holds the ready outputs of its domain low at once. The paths from the
  reset pins have the 2.0 ns scan budget.
* The 16 synchronizer flops are plain flops outside the chains, so test
  pattern generation must treat them as unknown after a capture.
* ``scan_out[c]`` carries the last flop's inverted output, so a chain of odd
  length inverts what was shifted in at ``scan_in[c]``.

``scan_en`` is at x = 40.86 um and ``scan_mode`` at 41.10 um on the south
edge, on M5 like the chain pins.

.. table:: Scan chains, run 009 (RTL be53e21, flow fb6f8a5), pin x on the south edge

   =====  ============  =====  =================  ==================  ========
   Chain  Clock         Flops  ``scan_in`` (um)   ``scan_out`` (um)   Inverts
   =====  ============  =====  =================  ==================  ========
   0      ``apb_pclk``  336    41.340             41.580              no
   1      ``clk``       971    49.884             50.124              yes
   2      ``clk``       971    58.476             58.716              yes
   3      ``clk``       971    67.020             67.260              yes
   4      ``clk``       972    75.564             75.804              no
   5      ``clk``       971    84.156             84.396              yes
   6      ``clk``       971    92.700             92.940              yes
   7      ``clk``       971    101.292            101.532             yes
   8      ``clk``       972    109.836            110.076             no
   9      ``clk``       971    118.380            118.620             yes
   10     ``clk``       971    126.972            127.212             yes
   11     ``clk``       971    135.516            135.756             yes
   12     ``clk``       972    144.060            144.300             no
   13     ``clk``       971    152.652            152.892             yes
   14     ``clk``       971    161.196            161.436             yes
   15     ``clk``       972    169.788            170.028             no
   =====  ============  =====  =================  ==================  ========

The order of the flops in each chain, with their inversions, is in the chain
listing among the hand-off files. On run 009 ``make check-scan`` shifted
through all 16 chains of the final netlist, and sign-off timed the shift at
200 MHz with +468 ps of setup slack at SS and +6.3 ps of hold slack at FF.
Capture was not simulated, and no test patterns or fault coverage have been
produced.

RAM views
---------

The kit's RAMs (``fakeram_256x64`` for the four history banks,
``fakeregfile_128x64`` for the seven queue RAMs) have a typical Liberty view
only, at 0.70 V and 25 C, which the flow and sign-off use at every corner.
These figures rest on it and are estimates:

* setup and hold at SS and FF of every path into and out of a RAM, inside
  the block (the ports are registered, so no port arc of the views passes
  through a RAM),
* the power (30.7 mW of the 65.9 mW is the RAMs' power from their views),
  and with it the current per rail and the static drop,
* the load of the RAM clock pins on the clock tree, and so a small part of
  the latency at SS and FF.

The kit has no layout for the RAMs either, so ``tce.gds`` holds empty cells
of their names, and the design rule and layout checks did not look inside
them. The parent's merge must fill these cells with the RAMs' layout.

Hand-off files
--------------

Each file is a make target under the build folder (``BUILD``, by default
``build/flow``), and ``make views`` builds every file of the views folder.

===================  ==================================================  ===================================
File                 Content                                             Make target
===================  ==================================================  ===================================
``tce.lef``          abstract: outline, pins, obstructions on M1 to M9   ``$(BUILD)/views/tce.lef``
``tce.gds``          layout, with the RAMs as empty cells                ``$(BUILD)/views/tce.gds``
``tce_ss.lib``       timing view at SS                                   ``$(BUILD)/views/tce_ss.lib``
``tce_tt.lib``       timing view at TT                                   ``$(BUILD)/views/tce_tt.lib``
``tce_ff.lib``       timing view at FF                                   ``$(BUILD)/views/tce_ff.lib``
``tce.v``            routed netlist with the scan chains                 ``$(BUILD)/views/tce.v``
``tce.spef``         parasitics of the routed layout                     ``$(BUILD)/views/tce.spef``
``tce.sdc``          functional and shift constraints with numeric       ``$(BUILD)/views/tce.sdc``
                     budgets
``scan_chains.txt``  scan chain listing: chain, position, clock, flop,   ``$(BUILD)/stitch/scan_chains.txt``
                     inversion                                           (``make stitch``)
===================  ==================================================  ===================================

The hand-off SDC comes as one file for each mode and corner, from
``tce_func_ss.sdc`` to ``tce_shift_ff.sdc``, which ``flow/handoff_sdc.py``
writes from the flow's constraints and the views. Every budget in them is a
plain number against the clock at its pin: the budget of the table above
plus the clock's arrival at the register nearest the mean, late for ``-max``
and early for ``-min`` under the 5% derates. The 270 ps input budget of
``pix_tvalid`` thus reads 579.5 ps at SS. On run 009 that arrival moves by
94 ps between FF and SS, a third of the 270 ps budgets, and an SDC holds one
value for each delay, hence a file for each corner. Each file's header gives
the arrivals it holds beside the latency of the corner's Liberty view. A file is
read with the kit's cells of its corner, ``tce.v`` and ``tce.spef``. It does
not apply to the macro read as its Liberty cell, whose arcs already hold the
budgets and whose inside its exceptions name. ``make check-handoff-sdc``
loads each file so in a fresh timer session. On the views of run 009 every
port of the functional files had the same slack as under the flow's own
constraints at all three corners. The shift files match as well, but 24,526
endpoints stay unconstrained in them with ``scan_en`` held high, the scan
inputs of the gated registers among them, and that check stays open.
