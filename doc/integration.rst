Integration notes
=================

Chalcedony-TCE is delivered as a hard macro for four instances in a row,
one per 4K120 stream. This page is for the team that places the instances
and connects them. Ports and registers are in the interface specification.

The figures below come from one run, named above each table. A later run
replaces them table by table. Release 1.1 adds the frame statistics registers
as an ECO on release 1.0's layout: its ports, pins, outline and every cell of
release 1.0 keep their places, so the placement, pitch and pin figures hold
for both releases, and the tables below give release 1.1's figures where they
differ.

Placement and pitch
-------------------

The macro is a rectangle twice as wide as tall. Pixel and history ingress
pins are on the west edge and egress pins on the east edge, all on M4. Each
``pix_`` pin sits at the same offset from the south edge as its ``enc_``
partner, and ``frame_in[i]`` at the same offset as ``frame_out[i]``. The
history pins have no east partner and take their own band above the
sideband. APB, scan and reset pins are on the south edge on M5, and ``clk``
within 2 um of the southwest corner, where the media engine's clock spine
ends. The abstract obstructs M1 to M8 over the whole outline, apart from the
pin access notches of the M4 and M5 pins. M9 holds the supply pins alone and
has no obstruction, so that the parent's M9 mesh lands on them; the parent
routes no signal over the macro and keeps its own signals off M9 there.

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

.. table:: Instance pitch, run 013 (commit 2c7dc00, RTL be53e21)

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
run 013 it passed 14 of 14 checks, and ``make check-pitch-bad`` saw it fail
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

.. table:: Supplies at TT (0.70 V) on the workload, run 013 (commit 2c7dc00, RTL be53e21)

   ====  ======================  =======  ===============  ===============
   Rail  M9 pins (x of west      Current  Block's drop     Parent's share
         edge, k = 0 to 9)
   ====  ======================  =======  ===============  ===============
   VDD   4.88 + 21.6 k um        93.7 mA  8.40 mV (1.20%)  5.60 mV (0.80%)
   VSS   2.28 + 21.6 k um        93.7 mA  8.48 mV (1.21%)  5.52 mV (0.79%)
   ====  ======================  =======  ===============  ===============

The current is the sign-off power on the workload, 65.6 mW, over 0.70 V. The
drop is the sign-off command's static analysis with ideal supplies on the ten
M9 pin shapes of each rail; the worst points of both rails lie at the north
edge in the channel between two queue RAMs, at x = 137.7 um (VDD) and
137.9 um (VSS). In release 1.1 (run 017, commit f7228dc) the power is
65.8 mW, so 94.0 mA a rail, and the drop is 8.37 mV (1.20%) on VDD and
8.45 mV (1.21%) on VSS at the same two points.

Clocks and timing views
-----------------------

The Liberty views at SS, TT and FF state the insertion delay of each clock
from its pin to the registers, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pin. The parent balances its tree to
that latency. The views hold nominal delays: the parent applies its own
derates and clock uncertainty to them.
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

.. table:: Clock latency in the Liberty views (ps) at 0 ps input transition, run 013 (commit 2c7dc00, RTL be53e21)

   ============  ======  ===============  ===============
   Clock         Corner  Rise, min / max  Fall, min / max
   ============  ======  ===============  ===============
   ``clk``       SS      257.9 / 303.3    274.5 / 328.6
   ``clk``       TT      203.7 / 240.7    215.1 / 255.7
   ``clk``       FF      174.5 / 208.2    182.4 / 220.9
   ``apb_pclk``  SS      79.5 / 95.6      78.8 / 104.0
   ``apb_pclk``  TT      59.3 / 74.8      58.9 / 78.0
   ``apb_pclk``  FF      48.2 / 63.6      47.9 / 64.7
   ============  ======  ===============  ===============

SS is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at 0 C. The shift-mode
views (``tce_shift_ss.lib`` and the others) state the same latencies, but
for the maximum fall latency of ``clk``, which is up to 0.2 ps shorter. Each
view was written in a timer session of its own corner. On run 013 ``make
check-views`` compared the latencies and every port arc of the six views
(953 arcs in each functional view, 989 in each shift view) with flat timing
of the routed netlist and its SPEF at the same corner, and passed at SS, TT
and FF in both modes. The latencies agree within 0.21 ps. The largest arc
difference is +8.44 ps, on the maximum delay from ``apb_pclk`` to
``apb_pready`` in the functional SS view, under the limit of 10 ps; every
other arc is within 5.2 ps.

.. table:: Clock latency in the Liberty views (ps) at 0 ps input transition, release 1.1 (run 017, commit f7228dc)

   ============  ======  ===============  ===============
   Clock         Corner  Rise, min / max  Fall, min / max
   ============  ======  ===============  ===============
   ``clk``       SS      258.2 / 304.1    274.9 / 328.8
   ``clk``       TT      204.0 / 241.3    215.4 / 256.4
   ``clk``       FF      174.7 / 208.7    182.6 / 221.3
   ``apb_pclk``  SS      83.7 / 96.1      82.4 / 104.5
   ``apb_pclk``  TT      62.0 / 75.2      61.6 / 78.5
   ``apb_pclk``  FF      50.3 / 64.0      49.9 / 65.1
   ============  ======  ===============  ===============

The ECO's new flops hang on leaves of ``clk`` that had margin to spare, so the
latencies of ``clk`` move by less than 1 ps. On release 1.1 ``make
check-views`` passed at SS, TT and FF in both modes: the latencies agree with
flat timing within 0.07 ps, and the largest arc difference is +6.58 ps, again
on ``apb_pready`` in the functional SS view.

Resets and streams
------------------

``rst_n`` and ``apb_presetn`` may be asserted and released at any time. Each
is synchronized inside the macro on its own clock, so both clocks must run
for a reset to act. ``rst_n`` resets both ends of the pixel, history and
egress streams: the media engine drops ``pix_tvalid`` and ``hist_tvalid``
while it is low, and starts both streams at a frame boundary afterwards. The
history stream must never wait for pixels to be accepted, because every
block waits for its record. The sideband register has no reset, so the chain
keeps running while one instance is in reset. ``apb_pclk`` may stop between
APB accesses while frames stream, but an apply and the settings copy at the
release of a core reset wait until it runs.

Software sequence
-----------------

For each frame whose settings change, software writes ``CTRL``,
``THRESHOLD`` and the coefficients, writes 1 to ``APPLY``, and waits until
``APPLY`` reads 0 before the frame's first block is presented. After a core
reset the macro copies the settings as they stand, so settings programmed
before the reset stay in force.

From release 1.1 software can read what the reuse test let through. After a
frame has left, it reads ``FRAME_REUSED`` and ``FRAME_SEARCHED`` and takes the
pair only when bits 31:24 of both agree; otherwise a frame closed between the
two reads, and it reads both again. The two counts of a frame add up to its
number of blocks unless one has saturated. A write to either register ends
with ``apb_pslverr`` and changes nothing.

From release 1.3, bit 21 of ``FRAME_SEARCHED`` (``STALLED``) says whether
ingress took a waiting beat late in that frame, because the queue, the reuse
buffers (``enc_tready`` held low) or the history records held it up. It is
read with the frame's number like the counts, so the same agreement rule
covers it. A frame with ``STALLED`` at 1 back-pressured the camera path, and
the parent can count such frames or slow the source. Releases 1.0 to 1.2 read
the bit as 0.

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

.. table:: Scan chains, pin x on the south edge: release 1.0 (run 013, commit 2c7dc00) and release 1.1 (run 017), whose ECO adds 144 flops

   =====  ============  =====  =======  =================  ==================  ========
   Chain  Clock         Flops  Flops    ``scan_in`` (um)   ``scan_out`` (um)   Inverts
                        1.0    1.1
   =====  ============  =====  =======  =================  ==================  ========
   0      ``apb_pclk``  336    336      41.340             41.580              no
   1      ``clk``       971    1019     49.884             50.124              yes
   2      ``clk``       971    979      58.476             58.716              yes
   3      ``clk``       971    971      67.020             67.260              yes
   4      ``clk``       972    1044     75.564             75.804              no
   5      ``clk``       971    979      84.156             84.396              yes
   6      ``clk``       971    971      92.700             92.940              yes
   7      ``clk``       971    979      101.292            101.532             yes
   8      ``clk``       972    972      109.836            110.076             no
   9      ``clk``       971    971      118.380            118.620             yes
   10     ``clk``       971    971      126.972            127.212             yes
   11     ``clk``       971    971      135.516            135.756             yes
   12     ``clk``       972    972      144.060            144.300             no
   13     ``clk``       971    971      152.652            152.892             yes
   14     ``clk``       971    971      161.196            161.436             yes
   15     ``clk``       972    972      169.788            170.028             no
   =====  ============  =====  =======  =================  ==================  ========

The order of the flops in each chain, with their inversions, is in the chain
listing among the hand-off files; the clock tree stage orders each chain by
the leaf buffers of the tree. On run 013 ``make check-scan`` shifted through
all 16 chains of the final netlist (14,905 flops, 10 s of simulation), and
sign-off timed the shift at 200 MHz with +472 ps of setup slack at SS and
+3.3 ps of hold slack at FF. On release 1.1 it shifted 15,049 flops (the
longest chain 1,044), and sign-off timed the shift with +318 ps of setup slack
at SS and +3.3 ps of hold slack at FF. Capture was not simulated, and no test
patterns or fault coverage have been produced.

The scan check holds each chain to its clock domain in two ways. It traces
the clock pin of every chain flop back through clock buffers, inverters and
clock gates to a clock port, which must be the chain's clock in the listing.
It also shifts each chain with only its own clock running and the other
held low, so a flop of the other domain stops the chain.

The check also counts every flop and latch of the netlist. Each must sit on
exactly one traced chain whose listed clock is the port its clock pin traces
to. A flop that is on no chain, or on two, fails by name. There are two
exceptions. The first is the synchronizer stages that match the
``scan_excluded`` patterns of the flow settings, which must remain plain
flops. The second is an unused spare flop. Such a flop must appear as a
``flop`` row of the layout's spare listing (given with ``--spares``, or
``SPARE_LISTING`` in make), must have D and SI driven by tie cells, and its
QN must drive nothing. A listed spare that fails any of these tests has been
put to use, so it must be on a chain like any other flop. Clock gates are
part of the clock tree and are not counted. On release 1.1 the check found
15,049 flops on the chains and the 16 synchronizer flops off scan, with no
flops left over. Releases 1.0 and 1.1 have no spares and run without a
listing.

Spare cells
-----------

Release 1.2 adds 1,544 spare cells to release 1.1's final layout, so that a
later fix can be made in the metal and via layers alone. They take sites
that fill held, in 164 clusters, and add no port, pin or start cell move,
so the abstract's outline, pins and pin order are those of release 1.1.
The specification's floorplan section gives the plan. The spares are listed
in ``spares.txt`` among the views, one row per cell with its master,
function, cluster, kind, place, input nets, ``dont_touch`` flag and, for a
flop, its clock leaf and the clock gate ahead of that leaf.

==============  ==========================  =====  ======
Function        Master                      LVT    SLVT
==============  ==========================  =====  ======
Inverter        INVx2                       112    100
NAND2           NAND2x1, NAND2x2 in SLVT    112    100
NOR2            NOR2x1, NOR2x2 in SLVT      112    100
Buffer          BUFx2                       64     100
AOI22           AOI22x1                     48
OAI22           OAI22x1                     48
XOR2            XOR2x1                      48
XNOR2           XNOR2x1                     48
Hold delay      HB1xp67                     112
Scan flop       SDFHx1                      112
TIELO, TIEHI    TIELOx1, TIEHIx1            328
==============  ==========================  =====  ======

The 48 full clusters cover the open core and the 16 channel clusters the
channels between the RAMs, and every start register lies within 18.45 um of
one of them. The 100 SLVT clusters stand over the colour conversion, the
reuse refit and the candidate stage, which hold the worst setup paths. No
spare gate toggles, because its inputs sit on ties and its output is open.
The spares add 0.27 mW to the workload's power at TT (66.05 mW against
65.78 mW), 0.09 mW of it in the clock tree, which now drives 112 more flops,
and 7 uW of leakage (run 018).

A fix picks the nearest cluster to the logic it changes from the listing,
and an SLVT spare on a path of the three units above. It cuts the spare's
inputs off the tie wiring and routes them to their new nets, and routes the
spare's output to its loads. NAND2 and NOR2 serve as inverters or AND and OR
gates with one input left on a tie, and AOI22 or OAI22 make a mux or an
enable in one cell. A new register takes a spare flop, whose clock already
reaches it. Its leaf keeps 20 ps of setup and 10 ps of hold slack on release
1.1's parasitics, and a flop whose listing row names a clock gate runs only
while that gate is enabled. The flop must then join a chain of its own
clock's domain, just ahead of a chain flop on the same leaf as the frame
statistics ECO did, with a hold delay cell of the same cluster on its scan
input where FF hold needs it. The chain listing and the spare listing are
then brought to the fix, since the scan check counts a used spare off the
chains as a fault.

``make check-spares`` holds the final DEF to that listing and to the plan's
clusters. Its rules are these:

* Every planned cluster is in the layout with its kind, and no other. Each
  holds the functions, counts and masters of its kind's mix, so the gates of
  an SLVT cluster are SLVT, and all other spares and every tie cell are LVT.
  Used spares count in the mix.
* Every cell of a cluster lies within 6 um (Manhattan) of the mean of its
  cells' centres.
* Every start register, that is every flop of the layout that is not a listed
  spare, lies within 20 um (Manhattan) of the centre of a full or channel
  cluster.
* An unused spare gate has its inputs on its own cluster's TIEHI (NAND2 and
  AOI22) or TIELO (the others) and its output open. An unused spare flop has D
  and SI on the cluster's TIELO and QN open. Its clock pin must trace back
  through buffers, inverters and clock gates to ``clk`` on the leaf and gate
  that the listing gives, and SE must trace back to ``scan_en`` through
  buffers and an even number of inverters. A tie cell drives spares of its
  own cluster only.
* A flop whose D or SI has left the tie, or whose QN drives a load, is a used
  spare, and so is a gate that drives a load with an input off the ties. The
  check lists used spares by name, and the scan check must then find them on
  a chain. A gate that drives a load with all its inputs still on ties fails.
* Every listed spare is in the layout with its listed master, its place
  within 0.01 um, its listed input nets and ``dont_touch`` set to 1. A
  ``spare_`` instance outside the listing fails, and so does any other cell
  whose inputs are all on tie cells and whose outputs are all open.

The check prints the count of each function by cluster kind, with the SLVT
clusters split by unit, and ends with a summary line giving the furthest
register and the widest cluster. With no listing (``SPARE_LISTING`` empty)
it checks a release without spares, as 1.0 and 1.1 are, and passes only if
it finds no ``spare_`` instance and no spare-like cell. Three bad inputs are
made from a good layout and listing, and each must fail for its own reason.
``make check-spares-load-bad`` connects an unused NAND2 to a start gate,
``check-spares-xor-bad`` takes the XOR2 out of a full cluster and
``check-spares-channel-bad`` takes out a whole channel cluster, which must
leave the registers of that channel beyond reach.

Release 1.3: the stall flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 makes the stall flag from 25 of release 1.2's spares, with no cell
added, removed, moved or resized, so it needs new metal and via masks alone:
M2 to M7 and V1 to V6 change, and every base layer, M1, M8 and M9 stay as
they were (``make check-masks``, the GDS of release 1.3 against release
1.2's, layer by layer). The abstract, pins and pin order are release 1.2's.
The spare listing of release 1.3 adds a last column, ``use``, which names
what each used spare does in the fix (``-`` for a spare still free), and the
chain listing has the three used flops on chains of ``clk``.

==============  =======  =======  ============  ============
Function        Used     Used     Left          Left
                LVT      SLVT     LVT           SLVT
==============  =======  =======  ============  ============
Inverter        3        2        109           98
NAND2           1        4        111           96
NOR2            1        3        111           97
Buffer                   1        64            99
AOI22           3                 45
OAI22           1                 47
XOR2, XNOR2                       48, 48
Hold delay      3                 109
Scan flop       3                 109
==============  =======  =======  ============  ============

Every used spare stands in a full cluster or in an SLVT cluster, and the
channel clusters are untouched. The ten SLVT gates serve ingress logic next to
the colour conversion, where the nets they tap keep 36 ps of setup or more, so
390 SLVT gates remain for fixes on the colour conversion, reuse and candidate
paths.

The spares left lie where the table below says. Each start register is
taken to its nearest cluster, and a cluster serves the region whose unit
owns most of those registers. The regions are the floorplan's, with the
colour conversion, reuse buffer, frame statistics and settings registers
counted with ingress.

.. spares left: begin

.. Generated by scripts/spares_left.py from release 1.3's spare listing and release 1.2's
   cluster plan and register survey (make stall-spares-left). Do not edit.

==============================  ========  ===  =====  ====  ===  =====  =====  ====  =====  ====  ====
Region                          Clusters  INV  NAND2  NOR2  BUF  AOI22  OAI22  XOR2  XNOR2  Hold  Flop
==============================  ========  ===  =====  ====  ===  =====  =====  ====  =====  ====  ====
Ingress, conversion, reuse      53        60   57     59    52   8      9      9     9      24    23
History banks                   9         12   12     12    9    2      3      3     3      12    12
Queue RAMs                      17        22   22     22    17   5      5      5     5      12    12
Read window and candidate unit  48        57   57     57    48   9      9      9     9      18    18
Lanes                           19        31   31     31    19   12     12     12    12     24    24
Winner, packer and egress       13        20   20     20    13   7      7      7     7      14    14
APB registers                   5         5    8      7     5    2      2      3     3      5     6
==============================  ========  ===  =====  ====  ===  =====  =====  ====  =====  ====  ====
All                             164       207  207    208   163  45     47     48    48     109   109
Used by release 1.3                       5    5      4     1    3      1                   3     3
==============================  ========  ===  =====  ====  ===  =====  =====  ====  =====  ====  ====

.. spares left: end

Release 1.4: the 1.6335 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a second speed grade of the same macro, with ``clk`` at
612.2 ps. It drops into the SoC row where the 1.485 GHz macro stands: its
abstract has release 1.3's size, and every signal and supply pin has release
1.3's shapes (``make check-abstract-drop-in`` on the grade's build compares
the two LEF files, 4 of 4 checks, run 028). The function, the registers and
the software sequence are release 1.3's. A row holds instances of one grade
only, since the parent's clock and its port budgets follow the grade.

The two grades have their own views, built from their own layouts. The
1.485 GHz views are release 1.3's (``build/stall/views``). The grade's views
are the same files under ``build/fast/spares/views``, built from the grade's
spare stage by ``make fast-signoff``. The hand-off SDC of the grade sets
``clk`` at 612.2 ps, and its port budgets are the same absolute figures as
release 1.3's, so the macro's own share of each port path is 61.2 ps smaller.
The spare listing of the grade has 1,479 spares in 157 clusters, with the
same kinds as release 1.2.

.. table:: Clock latency in the grade's Liberty views (ps) at 0 ps input transition, run 028 (commit fd81e84), the same to 0.1 ps in run 031 (commit 7d0bf6e)

   ============  ======  ===============  ===============
   Clock         Corner  Rise, min / max  Fall, min / max
   ============  ======  ===============  ===============
   ``clk``       SS      260.4 / 310.6    279.1 / 335.1
   ``clk``       TT      206.7 / 245.7    219.2 / 261.2
   ``clk``       FF      176.5 / 210.9    184.7 / 221.9
   ``apb_pclk``  SS      81.9 / 96.6      81.1 / 106.0
   ``apb_pclk``  TT      61.4 / 75.9      61.2 / 79.6
   ``apb_pclk``  FF      50.0 / 64.9      49.9 / 66.1
   ============  ======  ===============  ===============

The latest ``clk`` arrival is about 2.6 ps later than release 1.3's at SS,
because the candidate unit's palette registers take their clock one buffer
later (useful skew), and the mean arrival is 290.5 ps against 288.8 ps. On
run 031, whose layout differs from run 028's in ``scan_mode``'s port buffer
alone, ``make check-views`` passed at SS, TT and FF in both modes: every port
arc agrees with flat timing within 3.1 ps (the arc from ``apb_pclk`` to
``apb_pready`` within 2.03 ps at SS, against 12.94 ps on run 028 with a BUFx2
there), and the latencies within 0.25 ps.

At 612.2 ps the ratio of ``clk`` to ``apb_pclk`` is 8.2. The testbench runs
at both periods on the grade's RTL, and a settings copy at the frame barrier
takes 373 ``clk`` cycles in the workload against 335 at 673.4 ps.

The grade's workload power at TT is 71.33 mW against 66.05 mW for release
1.3, of which 8.54 mW is the clock tree (7.15 mW) and 1.60 mW leakage
(1.57 mW). Static IR drop is 1.35% on VDD and 1.45% on VSS, against 1.21%.
The RAMs' figures in these are estimates from their typical views.

Release 1.4.1: both grades with the reset crossing repaired
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 delivers two layouts of release 1.3's function with the repair of the reset crossing
(interface, Registers): the 1.485 GHz grade, laid out anew by the grade flow at 673.4 ps, and the
1.6335 GHz grade, laid out again from the repaired RTL. Both have release 1.0's abstract size and
every signal and supply pin's shape (``make check-abstract-drop-in``, 4 of 4 checks on each, run
033), so either drops into the row where releases 1.0 to 1.4 stand. The registers and the software
sequence are release 1.3's, with the reset behaviour that the interface gives.

=====================  ==============================  ==============================
Figure (run 033)       1.485 GHz grade                 1.6335 GHz grade
=====================  ==============================  ==============================
Views                  ``build/std/spares/views``      ``build/fast/spares/views``
Spares                 1,484 in 156 clusters           1,506 in 156 clusters
Mean ``clk`` arrival   293.5 ps at SS                  282.4 ps at SS
Workload power at TT   65.15 mW                        71.25 mW
Static IR drop         1.42%                           1.50%
Views check            every arc within 3.18 ps        every arc within 4.93 ps
=====================  ==============================  ==============================

Both grades' hand-off SDC bound every path from ``rst_n`` and ``apb_presetn`` (Hand-off files).
The views of releases 1.0 to 1.4 stay as they were and carry the faults that the release list
names.

RAM views
---------

The kit's RAMs (``fakeram_256x64`` for the four history banks,
``fakeregfile_128x64`` for the seven queue RAMs) have a typical Liberty view
only, at 0.70 V and 25 C, which the flow and sign-off use at every corner.
These figures rest on it and are estimates:

* setup and hold at SS and FF of every path into and out of a RAM, inside
  the block (the ports are registered, so no port arc of the views passes
  through a RAM),
* the power (30.8 mW of the 65.6 mW on run 013 is the RAMs' power from their views),
  and with it the current per rail and the static drop,
* the load of the RAM clock pins on the clock tree, and so a small part of
  the latency at SS and FF.

The kit has no layout for the RAMs either, so ``tce.gds`` holds empty cells
of their names, and the design rule and layout checks did not look inside
them. The parent's merge must fill these cells with the RAMs' layout.

Hand-off files
--------------

Each file is a make target under the build folder (``BUILD``, by default
``build/flow``), and ``make views`` builds every file of the views folder
from the final layout of the ECO stage. Release 1.1's files are the same
targets under ``build/frame_stats`` (``make frame-stats
FRAME_STATS_TARGETS=views``), built from the frame statistics ECO; its chain
listing is the ECO's, with each new flop just ahead of the chain flop whose
leaf it shares. Release 1.2's files are the same targets under
``build/spares`` (``make spares SPARES_TARGETS=views``), built from the spare
stage, whose chain listing is release 1.1's and which adds the spare
listing. Release 1.3's files are the same targets under ``build/stall``
(``make stall STALL_TARGETS=views``), built from the stall flag's stage, whose
chain and spare listings follow the fix. The Liberty views, the hand-off SDC
and the views check all read the same netlist and SPEF, ``tce.v`` and
``tce.spef``, which are copies of the ECO stage's ``final.v`` and
``final.spef``.

=========================  ============================================  ==========================================
File                       Content                                       Make target
=========================  ============================================  ==========================================
``tce.lef``                abstract: outline, pins, obstructions on M1   ``$(BUILD)/views/tce.lef``
                           to M8, supply pins on M9
``tce.gds``                layout, with the RAMs as empty cells          ``$(BUILD)/views/tce.gds``
``tce_ss.lib``,            timing views, functional mode, at SS, TT      ``$(BUILD)/views/tce_ss.lib`` and so on
``tce_tt.lib``,            and FF
``tce_ff.lib``
``tce_shift_ss.lib``,      timing views, shift mode, with the scan       ``$(BUILD)/views/tce_shift_ss.lib`` and so
``tce_shift_tt.lib``,      ports' arcs at the 200 MHz shift clock        on
``tce_shift_ff.lib``
``tce.v``                  routed netlist with the scan chains           ``$(BUILD)/views/tce.v``
``tce.spef``               parasitics of the routed layout               ``$(BUILD)/views/tce.spef``
``tce_func_ss.sdc`` to     constraints of each mode and corner with      ``$(BUILD)/views/tce_func_ss.sdc`` and so
``tce_shift_ff.sdc``       numeric budgets, six files                    on
``scan_chains.txt``        scan chain listing: chain, position, clock,   ``$(BUILD)/views/scan_chains.txt``
                           flop, inversion
``spares.txt``             spare listing (release 1.2): name, master,    ``$(BUILD)/views/spares.txt``
                           function, cluster, place, inputs, leaf; from
                           release 1.3 also use
=========================  ============================================  ==========================================

The hand-off SDC comes as one file for each mode and corner, which
``flow/handoff_sdc.py`` writes from the flow's constraints and the views.
Every budget in them is a plain number against the clock at its pin: the
budget of the table above plus the clock's arrival at the register nearest
the mean, late for ``-max`` and early for ``-min`` under the 5% derates. The
270 ps input budget of ``pix_tvalid`` thus reads 576.0 ps at SS. The late
arrival of ``clk`` is 205.7 ps at FF and 306.0 ps at SS, a move of over a third
of the 270 ps budgets, and an SDC holds one value for each delay, hence a file for each corner. Each
file's header gives the arrivals it holds beside the latency of the corner's
Liberty view. The files hold the derates, the clock uncertainty and the
block's exceptions as well. In the shift files ``scan_mode`` and ``scan_en``
are held at 1; ``scan_en`` is held on the scan flops' SE pins rather than at
its port, so that the clock gates still pass the shift clock to the timer
and ``scan_en`` itself is timed at the gates.

A file is read with the kit's cells of its corner, ``tce.v`` and
``tce.spef``. It does not apply to the macro read as its Liberty cell, whose
arcs already hold the budgets and whose inside its exceptions name. ``make
check-handoff-sdc`` loads each file so in a fresh timer session, with
nothing of this project's flow. On run 013 all six files passed 7 of 7
checks: SDC commands alone with no source, procedure or path; read without
a warning; both clocks at their periods; a budget on every port but
``rst_n`` and ``apb_presetn``, which a path delay bounds; no endpoint left
unconstrained (two in the functional files and three in the shift files are
bounded by a path delay alone); a clock on every register and no loop; and
every port's slack equal within 0.5 ps to its slack under the flow's own
constraints (the largest difference was 0.000 ps). ``make
check-handoff-sdc-bad`` sees the check fail on the SS file without the clock
of ``apb_pclk`` and on the same file without the budget of ``pix_tvalid``.

That check takes a path delay on an endpoint at its word, and it missed one
path that no delay bounds. In the functional files of releases 1.0 to 1.4,
``rst_n`` also reaches the first stage of ``u_core_running_sync`` on
``apb_pclk``, and no constraint bounds that arc, since the endpoint carries
a clocked path from the APB reset as well. The grades' files bound it with
the first stages of the reset synchronizers, one core period in both modes,
so in their hand-off files every path from ``rst_n`` and ``apb_presetn`` is
bounded. ``make check-reset-bounds-handoff`` holds each of the grades' six
files to this, endpoint by endpoint and for each transition, and ``make
check-reset-bounds-bad`` sees it fail on release 1.0's constraints at that
arc alone.
