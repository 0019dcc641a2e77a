Chalcedony-TCE specification
============================

Chalcedony-TCE is a texture encoder macro for the camera and media path of an
application processor. It takes decoded video frames as 4x4 blocks of 4:2:0
YCbCr samples, converts each block to RGB8 and encodes it as ETC2 RGB8 or as
ASTC 4x4 LDR, chosen per frame. Most blocks of a video frame change little from
one frame to the next, so every block is first tried with last frame's
endpoints, refitted to the new pixels. A block whose error is at or below the
frame's threshold leaves at once (the reuse path). The others wait in a
128-entry search queue, where L pixel-evaluator lanes score eight candidate
endpoint sets and keep the best (full search). Each output beat carries the
encoded block, the block's updated history record and the block's tag. Blocks
of one frame may leave out of order.

The macro is one flat level, ``tce``, clocked at 1.485 GHz (673.4 ps) at the
slow corner. Four instances are placed in a row, one per 4K120 stream, and
neighbouring instances chain the frame sideband from west to east. A second
speed grade runs the same function at 1.6335 GHz (612.2 ps) in the same
outline, with the same pins (Speed grade 1.6335 GHz). Both grades are laid
out by one flow from release 1.3's function with the repair of the reset
crossing (STATUS handshake, Speed grade 1.485 GHz).

Ports, registers and every case in which two requests meet on one resource
are in the interface specification. This document gives
the function, the formats, the micro-architecture, the floorplan and the
clocking. The C model in ``model/`` follows it bit for bit.


Data formats
------------

Pixels and blocks
~~~~~~~~~~~~~~~~~

A block has 16 pixels at positions (x, y), x and y from 0 to 3. Inside the
design a pixel is numbered in raster order, p = 4y + x.

The ingress beat (``pix_tdata``, 192 bits) carries one 4:2:0 block:

=================  =========================================================
Bits               Content
=================  =========================================================
8p+7 : 8p          Y of pixel p, p = 0..15 (bits 127:0)
128+8q+7 : 128+8q  Cb of chroma sample q, q = 0..3 (bits 159:128)
160+8q+7 : 160+8q  Cr of chroma sample q, q = 0..3 (bits 191:160)
=================  =========================================================

Chroma sample q = 2(y/2) + (x/2) covers the 2x2 pixels of its quadrant
(integer division). The tag (``pix_tuser``, 20 bits) is opaque and is
returned with the block.

An RGB pixel is 24 bits, R in bits 7:0, G in 15:8 and B in 23:16. A block of
RGB pixels is 384 bits with pixel p in bits 24p+23 : 24p.

Endpoint set and history record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint set is 48 bits. Its meaning follows the frame's codec:

* ETC2: bits 47:16 are bits 63:32 of the ETC2 block word (colours, table
  codewords, diff bit and flip bit, below), and bits 15:0 are zero. Bits
  15:0 of a received ETC2 set are not read, and a reused block's record
  returns them as received.
* ASTC: the six endpoint values v0 to v5 of colour endpoint mode 8, v0 in
  bits 47:40, v1 in 39:32 and so on to v5 in 7:0. Endpoint 0 is (v0, v2, v4)
  and endpoint 1 is (v1, v3, v5), each as (R, G, B).

The history record of a block is 64 bits: the endpoint set in bits 63:16 and
the block error, saturated to 65,535, in bits 15:0. The record holds no codec
bit, so a record is meaningful only to a frame of the codec that wrote it.

ETC2 block
~~~~~~~~~~

The ETC2 block is the 64-bit word of the Khronos Data Format Specification,
section "ETC2 Compressed Texture Image Formats", in individual or
differential mode only. Byte 0 in memory is bits 63:56. The egress beat
carries it in ``enc_tdata[63:0]``, with bits 127:64 zero.

==========  ====================  =========================================
Bits        Individual (diff=0)   Differential (diff=1)
==========  ====================  =========================================
63:60       R1 (4 bits)           63:59 R1' (5 bits), 58:56 dR2 (3 bits)
59:56       R2 (4 bits)
55:52       G1                    55:51 G1', 50:48 dG2
51:48       G2
47:44       B1                    47:43 B1', 42:40 dB2
43:40       B2
39:37       table codeword 1      table codeword 1
36:34       table codeword 2      table codeword 2
33          diff = 0              diff = 1
32          flip                  flip
31:16       index MSBs            index MSBs
15:0        index LSBs            index LSBs
==========  ====================  =========================================

The pixel at (x, y) has index bit j = 4x + y, so its 2-bit pixel index has
its MSB in bit 16 + j and its LSB in bit j. With flip = 0 sub-block 1 is the
left half (x = 0, 1) and sub-block 2 the right half. With flip = 1 sub-block
1 is the top half (y = 0, 1) and sub-block 2 the bottom half.

Base colours: in individual mode a 4-bit component c expands to 17c. In
differential mode the 5-bit base c expands to (c << 3) | (c >> 2), and the
second base is c + d with d the signed 3-bit delta of that component. If any
second base falls outside 0 to 31, the Khronos decoder reads another ETC2
mode (T, H or planar), so such a block is never produced, and a history
record that holds one is never reused (see Reuse test).

The palette of a sub-block has four colours, in the order of the pixel index
values 0 to 3: base + a, base + b, base - a, base - b, each component
clamped to 0 to 255, where (a, b) is the intensity modifier pair of the
sub-block's table codeword:

=======  ===  ===  ===  ===  ===  ===  ===  ===
table    0    1    2    3    4    5    6    7
=======  ===  ===  ===  ===  ===  ===  ===  ===
a        2    5    9    13   18   24   33   47
b        8    17   29   42   60   80   106  183
=======  ===  ===  ===  ===  ===  ===  ===  ===

These figures are from the Khronos Data Format Specification, section "ETC1
Compressed Texture Image Formats", tables of intensity modifier sets and of
the mapping from pixel index values to modifier values.

ASTC block
~~~~~~~~~~

The ASTC block is a 128-bit 2D block of the Khronos Data Format Specification,
section "ASTC Compressed Texture Image Formats", with a 4x4 footprint, one
partition, colour endpoint mode 8 (LDR RGB direct) and a 4x4 grid of 2-bit
weights. Bit 0 of the block is bit 0 of byte 0 in memory. The egress beat
carries it in ``enc_tdata[127:0]``.

==========  ==============================================================
Bits        Content
==========  ==============================================================
10:0        block mode 0x042 (4x4 grid, weight range 0 to 3, one plane)
12:11       partition count minus one, 0
16:13       colour endpoint mode, 8
64:17       v0 to v5, 8 bits each, v0 in 24:17 and v5 in 64:57
95:65       zero (not read by the decoder)
127:96      weights: texel p has its weight LSB in bit 127-2p and MSB in
            bit 126-2p
==========  ==============================================================

With 17 configuration bits and 32 weight bits, 79 bits remain, so the
endpoint values have the full range 0 to 255 and are stored as plain 8-bit
values (section "Data Size Determination"). The encoder always orders the
endpoints so that v1 + v3 + v5 >= v0 + v2 + v4, so the decoder takes
endpoint 0 and endpoint 1 as stored, without blue contraction (section "LDR
Endpoint Decoding", mode 8).

The palette has four colours, one for each weight value i from 0 to 3. The
weight unquantizes by bit replication to w = 0, 21, 43 or 64 (section
"Weight Unquantization"), and a 4x4 grid on a 4x4 footprint gives each texel
its own weight exactly (section "Weight Infill"). Each component is
interpolated as in section "Weight Application", without sRGB:

    C16 = floor((257 e0 (64 - w) + 257 e1 w + 32) / 64)

and the palette component is the top 8 bits, C16 >> 8. That is the UNORM8
value that the decoder passes on when the top 8 bits are taken, and the
value the error is measured against.

Egress beat
~~~~~~~~~~~

``enc_tdata[127:0]`` holds the block and ``enc_tdata[191:128]`` the updated
history record. ``enc_tuser`` is the block's tag. ``enc_tlast`` is set on the
last beat of a frame to leave the macro.


Colour conversion
-----------------

Each pixel is converted from BT.709 limited-range YCbCr to RGB8 with nine
coefficients, 13-bit two's complement with 10 fractional bits (range -4.0 to
+3.999), set over APB. With y = Y - 16, u = Cb - 128 and v = Cr - 128 (the
chroma sample of the pixel's quadrant):

    sR = kRY y + kRU u + kRV v
    sG = kGY y + kGU u + kGV v
    sB = kBY y + kBU u + kBV v

Each product is kept at its full 22 bits and each sum at 24 bits, so nothing
is lost before the single rounding step. The sum has 10 fractional bits, and
is rounded to an integer half to even, as the reference document
"Fixed-point conversion for FPGA DSP" recommends in its section "Rounding:
truncation is biased" (convergent rounding):

    q = s >> 10 (arithmetic); f = s & 0x3FF
    if f > 512, or f == 512 and q is odd: q = q + 1

and then saturated to 0 to 255, as its section "Overflow: wrap or saturate"
advises wherever a wide value leaves for a narrow output. The reset values
of the coefficients are the BT.709 limited-range matrix:

====  =====  ====  =====  ====  =====  ====  =====  ====
kRY   kRU    kRV   kGY    kGU   kGV    kBY   kBU    kBV
====  =====  ====  =====  ====  =====  ====  =====  ====
1192  0      1836  1192   -218  -546   1192  2163   0
====  =====  ====  =====  ====  =====  ====  =====  ====

For example Y = 235, Cb = Cr = 128 gives sR = 1192 x 219 = 261,048, which is
254.93 and rounds to 255. Y = 16, Cb = 16, Cr = 128 gives sB = 2163 x (-112)
= -242,256, which saturates to 0.


Error
-----

The error of a pixel against a colour is the sum of the squared differences
of its three 8-bit components, at most 3 x 255^2 = 195,075 (18 bits). The
error of a pixel against a palette is the least error over its four colours,
and the index is the position of that colour. On equal errors the lower
position wins. The error of a block is the sum of its 16 pixel errors, at
most 3,121,200 (22 bits). A history record stores it saturated to 65,535.


Reuse test
----------

The reuse test takes the endpoint set of the block's history record, builds
its palette (both sub-block palettes for ETC2), finds each pixel's index and
error against it, and sums the block error. The block is reused when all of
these hold:

* the frame's reuse is active (see Frame settings),
* a history record was consumed for the block,
* the record is reusable: for ETC2, the diff bit is 0, or every second base
  lies in 0 to 31; for ASTC, v1 + v3 + v5 >= v0 + v2 + v4,
* the block error is at or below the frame's threshold (22-bit compare).

A reused block leaves with the record's endpoint set, the new indices and the
new error. Every other block goes to full search.


Full search
-----------

The candidate unit computes eight candidate endpoint sets from the block's
pixels. Every candidate is scored with the same error measure as the reuse
test, and the candidate with the least block error wins. On equal errors the
lower-numbered candidate wins. The winner leaves with its endpoint set, its
indices and its error.

Block statistics, per channel (R, G, B):

* min and max over the 16 pixels, range r = max - min,
* sum over the 16 pixels, mean m16 = (sum + 8) >> 4,
* sums over each half of 8 pixels, left (x = 0, 1), right (x = 2, 3), top
  (y = 0, 1) and bottom (y = 2, 3), and the half mean m8 = (sum + 4) >> 3.

The spread s is the largest of the three ranges.

ETC2 candidates
~~~~~~~~~~~~~~~

Candidate c has flip f = c & 1 and table t = t0 + (c >> 1), where t0 = 0 if
s < 24, 2 if s < 64 and 4 otherwise. Both sub-blocks use table t. The
sub-blocks are left and right for f = 0 and top and bottom for f = 1, and
their half means per channel are m1 and m2.

* 5-bit bases: b1 = min(31, (m1 + 4) >> 3) and b2 = min(31, (m2 + 4) >> 3).
  If d = b2 - b1 lies in -4 to 3 for every channel, the candidate is in
  differential mode with R1' G1' B1' = b1 and the deltas d.
* Otherwise it is in individual mode with c1 = min(15, (m1 + 8) >> 4) and
  c2 = min(15, (m2 + 8) >> 4) per channel.

Table codewords 1 and 2 are both t, and the flip bit is f. For example a
flat grey block of value 100 has s = 0, t0 = 0, b1 = b2 = 13, so candidate 0
is differential with bases 107, deltas 0 and table 0.

ASTC candidates
~~~~~~~~~~~~~~~

Each candidate gives two colours P and Q per channel:

===  ==========================================================
c    P and Q
===  ==========================================================
0    P = min, Q = max
1    P = min + (r >> 4), Q = max - (r >> 4)
2    P = min + (r >> 3), Q = max - (r >> 3)
3    P = min + (r >> 2), Q = max - (r >> 2)
4    as 0, but red swapped: P.R = max.R, Q.R = min.R
5    as 0, but green swapped: P.G = max.G, Q.G = min.G
6    as 0, but blue swapped: P.B = max.B, Q.B = min.B
7    P = Q = m16
===  ==========================================================

If Q.R + Q.G + Q.B >= P.R + P.G + P.B, endpoint 0 is P and endpoint 1 is
Q. Otherwise endpoint 0 is Q and endpoint 1 is P. Then v0 = e0.R, v1 = e1.R,
v2 = e0.G, v3 = e1.G, v4 = e0.B and v5 = e1.B.


Frame settings
--------------

A frame's settings are its codec (ETC2 or ASTC), whether a history stream
comes with it, whether reuse is enabled, the reuse threshold and the nine
colour coefficients. Software writes them over APB and then sets the apply
bit. The core takes them between frames through a handshake (below), so a
frame never mixes two frames' settings.

Reuse is active for a frame when reuse is enabled, a history stream comes
with the frame, the frame is not the first frame after a core reset, and the
frame's codec equals the previous frame's. A record of the other codec would
decode to other colours, and after a core reset the previous codec is not
known.

A frame is open from the handshake of its first block until the last block of
the frame (the one with ``pix_tlast``) has left on egress. While a frame is
open after its last block was accepted, ``pix_tready`` stays low (the frame
barrier). When no frame is open and an apply is pending, the core lowers
``pix_tready``, takes the settings and raises ``pix_tready`` again. The same
copy runs at every release of the core reset, so the core never runs on
settings it has not copied. An acknowledged apply (``APPLY`` reads 0) governs
the next frame whose first beat is accepted afterwards. An apply set after a
frame's first beat was accepted waits until that frame has drained.

Settings handshake
~~~~~~~~~~~~~~~~~~

The APB side holds the registers software writes, and a snapshot register
without reset. The crossing is a four-phase handshake of two levels, each
through a two-flop synchronizer:

1. The core raises ``copy_req`` (clk domain).
2. The APB side, seeing the request with ``copy_grant`` low, loads the
   snapshot from the registers, clears the pending apply and raises
   ``copy_grant``. While ``copy_grant`` is high, settings writes are
   refused (``apb_pslverr``) and change nothing.
3. The core, seeing ``copy_grant`` high, loads its active settings from the
   snapshot and lowers ``copy_req``.
4. The APB side, seeing the request low, lowers ``copy_grant``. The core
   waits for ``copy_grant`` low before it raises ``pix_tready``.

The snapshot changes only in step 2 and has no reset, so neither an APB write
nor an APB reset can change it while the core copies it. An APB reset lowers
``copy_grant``. If the core had not yet seen the grant, it keeps its request
and gets a fresh snapshot once the APB side is out of reset. If it had, it has
already copied. A new snapshot needs the APB side out of reset with its
request synchronizer refilled, at least four ``apb_pclk`` edges after the
reset was sampled, while the core copies within three ``clk`` edges of seeing
the grant. The copy is therefore safe for any clock ratio down to equal
frequencies.

STATUS handshake
~~~~~~~~~~~~~~~~

``STATUS`` and the two frame statistics registers live on ``clk``. An access
to ``STATUS`` and a read of either statistics register run a second
four-phase handshake, with ``status_req`` from the APB side and
``status_ack`` from the core, each through a two-flop synchronizer:

1. The APB side takes the access in its setup phase, loads the clear bits of
   a ``STATUS`` write into ``status_clear`` and raises ``status_req`` once it
   sees ``status_ack`` low.
2. The core, seeing the request, loads ``status_data`` (the ``STATUS`` bits,
   the held statistics pair, the frame number and the stall flag) at one
   ``clk`` edge, applies the clear bits at the same edge and raises
   ``status_ack``.
3. The APB side, seeing the acknowledge, loads ``read_data`` from
   ``status_data``, ends the access and lowers ``status_req``.
4. The core, seeing the request low, lowers ``status_ack``.

``status_data`` has no reset and changes only in step 2. A core reset clears
``status_ack`` but cannot lower the APB side's request, so the core answers
only once it has seen ``status_req`` low since its reset. The flop
``status_armed`` records this: the core reset clears it, the request seen low
sets it, and the answer of step 2 needs it. The core therefore answers each
request at most once, and ``status_data`` stands still from an answer until
the APB side has lowered the request, whatever the length of a core reset.
``status_clear`` has no reset either, so an APB reset, which lowers the
request, cannot change the clear bits while the core may still answer it.

The APB side takes the core as running when both ``rst_n`` and
``status_armed``, each through two flops on ``apb_pclk``, read high. The
``rst_n`` view shows a core reset even while ``clk`` is stopped, and the
``status_armed`` view shows one too short for ``apb_pclk`` to sample that a
raised request waits across, since ``status_armed`` then stays low until the
APB side lowers that request. Where the request was still low when such a
reset ended, the core sets ``status_armed`` again within a few ``clk``
edges and the view may or may not show the reset. A request raised after
such a reset is answered with the values after it or, where the view shows
the reset while the request waits, ends with ``apb_pslverr``. An access that
starts while the core is not running ends at once with
``apb_pslverr``, and one that is waiting when it stops running ends with
``apb_pslverr`` at that edge. Either reads 0. The synchronizers of ``rst_n``,
``status_armed`` and ``status_ack`` on ``apb_pclk``, and of ``status_req`` on
``clk``, have no reset, since each shows a level of the other side. An APB
reset, which leaves the core running, therefore neither fails nor delays an
access that follows it.

The core stops running, as the APB side sees it, when either view reads
low. After a core reset that the ``rst_n`` view shows, it runs again at the
latest once the core's reset synchronizer and ``status_armed`` have taken
their three ``clk`` edges after ``rst_n`` rises and both views read high.
Where an access waited across a core reset too short for the APB side to
see, it runs again at the latest once that access has ended, however it
ended, the core has seen the request low and the ``status_armed`` view reads
high. Both are latest bounds: where the APB side raised its request only
after such a reset was over, the view can read high again while the access
still waits, and a later access answers. An access that is waiting when
``rst_n`` falls, or that starts before the APB side sees the fall, either
answers, with the value from before the reset where the core answered before
its reset took effect and with the value after it where the core took the
request after a reset too short for the APB side to see, or ends with
``apb_pslverr``. Every later access ends at once with ``apb_pslverr`` until
the core runs again. The interface specification, section Registers, counts
these windows in ``apb_pclk`` edges.

Releases 1.0 to 1.4 have no ``status_armed``, and their APB side takes the
view from ``rst_n`` alone, through two flops that the APB reset clears. The
release list names the faults that follow from it.


History stream
--------------

With a history stream present, exactly one record is consumed for each block
of the frame, in order, whether reuse is active or not, so the stream stays
aligned to the frames. Records wait in four 256 x 64 banks (1,024 records),
filled and drained in rotation, and the next record is held in a head
register so that the reuse path never waits for a RAM read. ``pix_tready``
needs a valid head record, so a block never starts its reuse test without its
record, and the result does not depend on stream timing.

A 64-bit record has no spare bit, so each ``hist_tlast`` is kept in a list of
up to four frame-end positions beside the banks. The last record of a frame
is the one that came with ``hist_tlast``. The port takes up to 1,026 records
ahead of their blocks (1,024 in the banks, one in the head register and one
in the port register), and a record with ``hist_tlast`` waits in the port
register while four frame ends are stored in the banks (a last record in the
head register is not one of them). A frame end leaves the list when its
record is read from the banks towards the head register.

* Early end: when the frame's last record is consumed by a block that is not
  the frame's last block, the remaining blocks of the frame get no record and
  go to full search. Nothing is discarded.
* Late end: when the frame's last block consumes a record that is not its
  frame's last, the records after it are discarded up to and including the
  next record with ``hist_tlast``, before the next frame starts.

Either case sets its sticky error bit in ``STATUS``. The media engine must not
hold the history stream back until pixels are accepted, because a block waits
for its record. A frame without a history stream consumes no records.


Frame statistics
----------------

Two read-only registers, ``FRAME_REUSED`` and ``FRAME_SEARCHED``, give the
number of blocks of the last closed frame that left through the reuse test
and the number that went to the search queue. Both carry the frame's number
in bits 31:24. They exist from release 1.1.

Every block gets exactly one reuse decision, whether reuse is active or not,
and a block that does not pass goes to the search queue. The counts are taken
from a registered copy of the decision register at the output of
``tce_reuse`` (``dec_valid`` and ``dec_pass``), in ``tce_frame_stats``.
Nothing is added inside ``tce_reuse``, whose refit holds five of the ten
worst setup paths of release 1.0, so none of its timing paths change.

The counts run in two 21-bit registers. A frame closes when its last block
has left on egress, at the ``clk`` edge at which ``frame_open`` (``STATUS``
bit 8) falls. At that edge the running counts move to the held pair, the
frame number steps by one and the running counts clear. A decision whose copy
is registered in the closing cycle still counts for the closing frame. A
block's decision comes several cycles before the block can leave, so the
held pair has every block of the frame, and the frame barrier keeps the next
frame's first block out until the close. While a frame is open, reads return
the previous frame's pair, also while its last blocks wait on a low
``enc_tready`` or drain from the search queue.

The pipeline never registers a decision in the closing cycle. The copy of a
block's decision comes in cycle 15 of the reuse path and the close in cycle 20
at the earliest, one cycle after the frame's last beat, while the next frame's
first block is taken no earlier than the cycle after the close, so its copy
comes at least 16 cycles after it. The testbench asserts this in every run of
``make -C tb``, and its runs come as close as 5 cycles before a close and 16
after it.

A 3840 x 2160 frame has 518,400 blocks, well inside 21 bits. The tag is
opaque, though, and no rule bounds the number of blocks between two
``pix_tlast``, so each count saturates at all ones (2,097,151) instead of
wrapping. A count at all ones is a lower bound, and the sum of the two counts
is then no longer the number of blocks in the frame.

The frame number is 8 bits and wraps from 255 to 0, so it is the number of
frames closed since the last core reset, modulo 256. Until the first frame
after a core reset closes, both registers read 0. No closed frame reads 0 in
both counts, because a frame has at least one block.

The held pair and the frame number cross to ``apb_pclk`` in the register
that already carries the ``STATUS`` bits, ``status_data`` in ``tce_regs``,
which is widened to 53 bits. The core loads it when it answers the
``STATUS`` handshake, and a read of either statistics register runs that
handshake with nothing to clear. The APB side picks the field by the
accessed word. No new register crosses between the clocks, so the crossing list
and the constraints are those of release 1.0. A write to either register
ends at once with ``apb_pslverr`` and starts no handshake. Under the rules of
``STATUS`` it would load the clear bits, and a write of all ones meant to
clear the statistics would clear the sticky history errors instead.

Each register is loaded at one ``clk`` edge, so its count and its frame
number always belong to the same frame. The two registers take two
handshakes, however, and a frame can close between them. Software therefore
reads both, takes them as one frame's pair only when the two frame numbers
agree, and otherwise reads both again. For example, ``FRAME_REUSED`` reads
0x2B07_5300 (frame 43, 480,000 blocks reused), and a frame closes before
``FRAME_SEARCHED`` reads 0x2C00_0400 (frame 44, 1,024 blocks searched). The
numbers differ, so software reads both again and gets 0x2C07_E500 and
0x2C00_0400: frame 44, a 3840 x 2160 frame, had 517,376 blocks reused and
1,024 searched.

The rule needs the two reads less than 256 frames apart. A frame lasts at
least the 19 cycles of the reuse path and its close, so 256 frames take at
least 3.4 us, and a 3840 x 2160 frame alone lasts milliseconds.

Ingress stall flag
------------------

Bit 21 of ``FRAME_SEARCHED``, ``STALLED``, says whether ingress took a waiting
beat late in the last closed frame. It exists from release 1.3 and reads 0 in
earlier releases.

A beat is late when, in a ``clk`` cycle, ``pix_tvalid`` is high and
``pix_tready`` low, at least 8 cycles have passed since the frame's previous
accepted beat, and the frame's first beat has been taken and its last has not.
The 8 cycles are the designed spacing, so a source at exactly one beat in 8
cycles never sets the flag while queue slots, reuse entries and records keep
up. At L = 8 a searched block takes 16 cycles, so such a source of searched
blocks waits late once the queue is full, and sets it. The frame barrier before a frame's first beat and
the wait for a settings copy between frames both fall outside the frame, so
they never set it either. Inside the frame, ``pix_tready`` stays low past the
spacing only when no queue slot is free (a run of searched blocks), when no
reuse-buffer entry is free (``enc_tready`` held low) or when the next history
record is late, and each of these sets it.

In ``tce_ingress`` the condition is ``pix_tvalid``, ``pix_tready`` low, the
spacing count ``gap`` at 0, ``frame_open`` and not ``frame_closing``. The
open frame's flag in ``tce_stall_flag`` is held clear while no frame is open,
so it is clear when a frame opens, and a late beat sets it. At the edge at
which the frame closes (``last_sent``), the flag moves to the closed frame's
flag, together with the counts. Both flags take the core reset synchronously.

The closed frame's flag crosses to ``apb_pclk`` as bit 53 of ``status_data``,
which is loaded when the core answers the handshake of a statistics read, so
the bit is read with its frame's number at one ``clk`` edge. Like the rest of
``status_data``, this bit has no reset, and the core does not answer again
until the APB side has lowered its request (see STATUS handshake). A core
reset that comes after the core has answered therefore cannot change the bit
while the APB side samples it,
and the bit always agrees with the frame number it is read with. The APB side
puts the bit into bit 21 of the ``FRAME_SEARCHED`` answer and leaves it at 0 in
every other answer.

The crossing is a new qualified crossing of held data, with the same bound as
``status_data``: one core period without clock latency, and no hold check. The
flag is made from release 1.2's spare cells, so the snapshot flop has a spare's
name. Release 1.3 has its own mode constraints, which add that flop to the held
set, and its own crossing list, which names it. The files shared by releases
1.0 to 1.2 are unchanged.

Resets
------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and
``apb_presetn`` for ``apb_pclk``. Each is sampled by a two-flop synchronizer
(``tce_reset_sync``) on its own clock, for assertion as well as for release,
so every effect of a reset starts and ends on a clock edge of its domain.
``scan_mode`` bypasses the synchronizers. Flops take the synchronized reset
as a synchronous input. Every ready output (``pix_tready``, ``hist_tready``,
``apb_pready``) is ANDed with its synchronizer's output, so no port accepts a
transfer in the cycle in which the reset reaches the logic or while it lasts.
Clock gate enables are forced on during reset, so the reset reaches every
flop.

**Core reset alone.** The whole pipeline, the search queue and the history
banks are emptied. While it lasts ``pix_tready``, ``hist_tready`` and
``enc_tvalid`` are low. ``rst_n`` is the reset of both ends of the pixel,
history and egress streams: the media engine's stream sources drop their
valid during it, and afterwards start both streams at a frame boundary. The
APB registers keep their values, and the frame statistics, the stall flag and
the frame number are cleared. An access to ``STATUS`` and a read of a frame
statistics register end with ``apb_pslverr`` set, from and until the edges
that the STATUS handshake gives. At reset release the
core copies the settings through the handshake before ``pix_tready`` first
rises, and the first frame after the reset runs with reuse inactive.

**APB reset alone.** The APB registers return to their reset values and a
pending apply is dropped. The core keeps the settings it is using, the
``STATUS`` bits, the frame statistics and the stall flag. A copy in progress
is not torn (see Settings handshake), and an access to ``STATUS`` or a
statistics register answers from the first edge after the release.

The frame sideband register has no reset, so neighbouring instances chain
``frame_in`` to ``frame_out`` even while one of them is in reset.


Micro-architecture
------------------

The data flows from west to east: ingress, conversion and the reuse test in
the west, the search queue and candidate unit in the middle, the lanes in
the east half, and the packer and egress at the east edge.

======================  ==================================================
Module                  Function
======================  ==================================================
``tce``                 top level, wiring only
``tce_pkg``             parameters (``LANES``) and field widths
``tce_ingress``         beat register, frame barrier, free-slot counter,
                        reuse credits, ``pix_tready``
``tce_csc``             colour conversion, two pixels per cycle
``tce_hist``            four history banks, frame-end list, head register,
                        early and late end
``tce_palette``         four colours from an endpoint set
``tce_pixel_eval``      one pixel against a palette: 12 squared differences,
                        least error and its index
``tce_reuse``           palettes of the record, two ``tce_pixel_eval``,
                        block error, reuse decision
``tce_queue``           seven queue RAMs, pointers, read window
``tce_cand``            statistics and the eight candidates of the next block
``tce_lane``            one ``tce_pixel_eval`` with its pixel and palette
                        select, instanced ``LANES`` times
``tce_search``          lane sequencing, candidate error sums, winner
``tce_pack``            ETC2 or ASTC block and history record
``tce_egress``          result buffers, arbitration, packing, ``enc_`` stream
``tce_regs``            APB registers, settings handshake, ``STATUS`` and
                        frame statistics registers
``tce_frame_stats``     registered copy of the reuse decision, running and
                        held counts, frame number
``tce_frame_reg``       sideband register
``tce_sram_1p``         history bank RAM wrapper
``tce_sram_2p``         queue RAM wrapper
``tce_clock_gate``      ICG wrapper (``ICGx1_ASAP7_75t_L``)
``tce_sync``            two-flop synchronizer
``tce_reset_sync``      reset synchronizer with scan bypass
======================  ==================================================

Reuse path
~~~~~~~~~~

Counted from the ingress handshake in cycle 0, the reuse path is planned at
19 cycles against the limit of 22. A block enters at most every 8 cycles, so
the reuse throughput is one block per 8 cycles.

======  ==============================================================
Cycle   Step
======  ==============================================================
1       beat register and block context (tag, record, flags)
1-2     palettes of the record
1-10    conversion of pixel pairs 0 to 7, three stages each
4-13    squared errors, palette minimum, accumulation, pair by pair
14      block error against the threshold, decision register
15-17   result into the reuse buffer, two transport stages east
18-19   arbitration, packing, egress register (``enc_tvalid`` in 19)
======  ==============================================================

Pair i holds pixels 2i and 2i + 1, which share a row and a chroma sample,
and always lie in one ETC2 sub-block.

Dispatch loop
~~~~~~~~~~~~~

The free-slot counter in ``tce_ingress`` starts at 128 after reset. Accepting
a block takes a slot, a reuse pass gives it back, and a queue read gives it
back through a pipeline register. ``pix_tready`` is a register loaded from
the counter's next value (with the other conditions below). The decision
register, the counter and the ready register sit together in the west, so
this loop closes in one cycle, and it is never pipelined.

``pix_tready`` rises only when all of these hold: the core is out of reset
and holds copied settings, no settings copy is under way, the counter's next
value is above zero, a reuse-buffer entry can be reserved, the history head is
valid (or the frame needs no record), the frame barrier is down, and at least
8 cycles have passed since the last accepted block.

Search queue and window
~~~~~~~~~~~~~~~~~~~~~~~

Each queue entry is 448 bits across seven 128 x 64 RAMs: the 384 pixel bits
in bits 383:0 and the tag in bits 403:384. A failed block is written in the
cycle after its decision. The read window always holds two blocks, the
current one that the lanes evaluate and the next one, read a block ahead.
``tce_cand`` builds the next block's eight candidates and palettes while the
lanes work on the current block, so the lanes never wait between blocks.

A block that goes to full search is read once from each queue RAM, seven RAM
reads in all, and a reused block costs none. For each entry the queue raises
the read request of all seven slices in one cycle, each RAM sees ``ren_in``
high in the next, and each output register loads in the cycle after that.
The output registers are the prefetch stage and hold the entry until the
window takes it, so the design never uses ``rdata_out`` later than the cycle
after its read and does not need the RAM to hold it.

Lanes work in evaluation order k = 16c + p (candidate c, pixel p). In each
cycle lane l takes evaluation K + l, where K advances by L each cycle, so the
128 evaluations of a block take 128/L cycles. Where L does not divide 128, a
cycle spans the end of the current block and the start of the next. Each
candidate keeps its running error sum and its 32 index bits. A best-so-far
register takes a candidate's sum, indices and endpoints only on a strictly
lower error, so ties go to the earlier candidate.

Egress
~~~~~~

Reuse results wait in a four-entry buffer, and a block is accepted only with
a reuse entry reserved for it. The reservation is returned at a failed
decision, or when the result leaves. Search results wait in a two-entry
buffer, and the search starts a block only with an entry reserved. Reuse
results win arbitration. Low ``enc_tready`` therefore never drops a result
or stalls a stage in the middle of a block. Results are packed after
arbitration, in the stage before the egress register.

Clock gating
~~~~~~~~~~~~

Each unit and each lane has its own clock gate, enabled while the unit has
work. Gates sit at taps of equal depth in the clock tree, and every register
is below exactly one gating level. The gates' test enable is ``scan_en``.


Sizing
------

Worst-case 4K120 needs 3840 x 2160 / 16 x 120 = 62.2 million blocks per
second. At 1.485 GHz the reuse path gives 185.6 million, and full search
1.485 G x L / 128, which is 92.8 million at L = 8 and 69.6 million at L = 6.
Below L = 6, only a reuse rate above zero keeps up. L is set in ``tce_pkg``
within 3 to 8 once the first synthesis gives the cell count, to come nearest
80,000 placed instances.

The macros take 4 x 16.72 x 42.00 + 7 x 8.36 x 33.60 = 4,775 um2. With about
12,500 um2 of standard cells and 63% utilization the core is about 17,275 /
0.63 = 27,400 um2, or 234 x 117 um at the required 2:1 aspect ratio.


Floorplan
---------

The outline is a rectangle twice as wide as tall, sized for 63% utilization
(standard cells and macros over the core) and fixed at RTL freeze. The
coordinates below are for the estimated core of 234 x 117 um and scale with
the final outline.

============================================  ===========  ==========
Region                                         x (um)       y (um)
============================================  ===========  ==========
History banks, two facing pairs, north edge    0 to 82      75 to 117
Pixel, history and frame pins, west edge       0            0 to 73
Ingress, conversion, reuse, dispatch loop      0 to 82      15 to 75
Queue RAMs, three facing pairs and a single    82 to 172    83 to 117
Read window and candidate unit                 82 to 172    65 to 83
Lanes, below the window                        117 to 210   0 to 65
Lanes, east of the queue                       172 to 234   76 to 117
Winner, packer and egress, east edge           210 to 234   0 to 73
APB registers and synchronizers                0 to 40      0 to 15
============================================  ===========  ==========

Both RAM types have all their pins on one edge (M4), so RAMs stand in facing
pairs with a pin channel between them, at least 6 um wide for the history
banks and 7 um for the queue RAMs, which holds the registers and hold buffers
of the RAM pins. Soft blockages stand only at the channel mouths, so the
placer does not fill the channels with unrelated logic. The window is
broadcast east to the lanes with a register stage halfway.

Every ``pix_`` pin and its ``enc_`` partner of the same field and bit sit at
the same offset from the south edge, and so do ``frame_in[i]`` and
``frame_out[i]``, so neighbouring instances line up. The history pins take
their own band of the west edge. APB, scan and reset pins are on the south
edge, and ``clk`` within 2 um of the southwest corner, where the media
engine's clock spine ends.

Four instances are placed in a row at a pitch of 237.6 um, eleven pitches of
the supply mesh, which leaves a routing channel of 28.62 um between
neighbours. Instances never abut, because each ``enc_`` pin would meet the
``pix_`` pin on its M4 track and the parent may not route signals over the
macro. The channel carries the 497 ``pix_``, ``hist_`` and ``enc_`` nets out
on M5 and M7, for which it needs at least 19.20 um, and the frame sideband
crosses it on straight M4 wires from ``frame_out[i]`` to ``frame_in[i]``. The
integration notes derive both figures.

Spare cells
~~~~~~~~~~~

From release 1.2 the macro carries spare cells for fixes in the metal and
via layers alone. They stand in sites that fill held in release 1.1, in
clusters of three kinds, and every start cell keeps its place.

=========  ========================================================  ========
Kind       Cells                                                     Clusters
=========  ========================================================  ========
Full       2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI22x1, OAI22x1, XOR2x1,   48
           XNOR2x1, BUFx2, 2 HB1xp67, 2 SDFHx1, TIELOx1, TIEHIx1
Channel    INVx2, NAND2x1, NOR2x1, BUFx2, HB1xp67, SDFHx1, TIELOx1,  16
           TIEHIx1
SLVT       INVx2, NAND2x2, NOR2x2 and BUFx2 in SLVT, TIELOx1,        100
           TIEHIx1
=========  ========================================================  ========

All full and channel spares are LVT, as most of the logic is, and the hold
delay cell and scan flop are the flow's own. Full clusters stand on a
staggered grid whose points are 18 um apart along each diagonal, so that no
place in the open core is further than 18 um from a point. A point that falls
on a RAM, in a channel or where the free sites can't take the cluster within
4.5 um moves up to 10 um, and a register that is then left further than
18.5 um away gets a cluster of its own. The channels between the RAMs take
channel clusters from just above their soft-blocked mouths up to the RAM
pin registers at the top. The 1.5 um kept below the 20 um limit allows for
the spread of a cluster's cells round its point. Every start register then
lies within 18.5 um of a full or channel cluster. SLVT clusters stand on a
10 um grid wherever a square holds ten or more registers of the colour
conversion, the reuse refit or the candidate stage, because a metal-only fix
can't change a cell's threshold and those units hold the tightest setup paths.

A spare gate's inputs sit on its own cluster's ties (NAND2 and AOI22 on
TIEHI, the rest on TIELO) and its output is open. A spare flop has D and SI
on the TIELO and QN open, while its CLK is on a ``clk`` leaf and its SE on the
nearest ``scan_en`` net, so that using it changes no clock leaf. A leaf takes
spare flops only if every register on it keeps 20 ps of setup and 10 ps of
hold slack at D, SI and Q on release 1.1's parasitics, and it takes three at
most. A leaf behind a clock gate counts 10 um further than a free-running one.

=========================================  =========
Figure (plan of release 1.2)               Value
=========================================  =========
Spare cells, ties included                 1,544
Share of release 1.1's 71,420 cells        2.2%
Tie cells                                  328
Spare flops                                112
Furthest start register from a cluster     18.45 um
``clk`` leaves joined (of 159 eligible)    55
Spare flops behind a clock gate            56
``scan_en`` nets joined                    76
Nets to route (new and joined)             459
=========================================  =========

Stall flag fix
~~~~~~~~~~~~~~

Release 1.3 builds the stall flag from release 1.2's spares, with every cell
where 1.2 put it and only metal and via masks new. We plan the fix on 1.2's
final netlist, spare listing and parasitics before the layout run
(``eco/stall/plan.py`` and ``taps.tcl``).

Each function the fix needs is found as a net by simulation. Both netlists are
simulated on the same random words at their registers and ports, and a net
carries a function when its word equals the function's word, in either
polarity. The port buffer's output of ``pix_tvalid``, the QN nets of the ready
register, the spacing count and ``frame_closing``, an inverter's output of
``frame_open``, copies of ``last_sent`` and of the core reset in both
polarities, the core's answer, the ``FRAME_SEARCHED`` decode of
``access_word`` and the completion select are all found so. The zero compare
of the spacing count is not in the netlist (its own compare is
``gap <= 1``), so three NAND2, a NOR2 and an inverter build it, together with
the rest of the late-wait condition. The new logic, simulated on the same
words, must give the patched netlist's next state of the three flags and of
``read_data[21]`` before the plan is written.

Each gate takes the nearest free spare of its function to the registers it
serves, LVT x1 first. The flags take spare flops on free-running ``clk``
leaves, and each is stitched into a chain ahead of a flop of its own leaf, at
a link that a hold buffer drives alone. The spare takes that link, and a spare
hold buffer carries its QN on to the flop, as the link had one. The two
ingress flags share one link, one after the other.

Every candidate tap is timed at SS and FF on 1.2's parasitics with the branch's
estimated load (the spare's input capacitance and 0.2 fF for each um from the
net's nearest pin), and a net is tapped only where its paths keep 20 ps of
setup. Each tapped net takes one branch. ``pix_tvalid`` is the one tight tap
(27.2 ps), so its first new stage is a BUFx2, 8.8 um from the port buffer, for
an estimated 21.5 ps. A net that loses a pin (the old input of
``read_data[21]``, the two links the flops take, and the spares' tie nets) is
routed whole. Every other changed net keeps its wiring, and only its branch is
routed.

=========================================  =========
Figure (plan of release 1.3)               Value
=========================================  =========
Spares used                                25
Flops and hold buffers                     3 and 3
INV, NAND2 and NOR2                        5, 5 and 4
AOI22, OAI22 and BUFx2                     3, 1 and 1
Start cells with a pin moved               3
New, tapped and rerouted nets              25, 16 and 19
Nets to route (the goal's bound)           60
Least estimated setup slack at a tap       21.5 ps (``pix_tvalid``)
=========================================  =========


Clocking and power
------------------

``clk`` runs at 673.4 ps in the functional mode, ten times the 148.5 MHz video
reference. ``apb_pclk`` runs at 5.0 ns and is asynchronous to ``clk``. In scan
shift both run at 5.0 ns, with one chain set for each clock domain.

The clock enters at the southwest corner. A buffered trunk runs to the middle
of the die on M6 and M7, and balanced branches leave it for the west, middle
and east regions. Every clock gate sits at a tap of equal depth, and
registers that are never gated, the port registers among them, hang on taps
of the same depth, so both edges see the same insertion. The RAM clock pins
join the register tree. Insertion delay must stay at or below 380 ps at the
slow corner and skew at or below 60 ps, and every register on a port path
within 5% of the period (33.7 ps) of the mean arrival.

Port budgets count from the mean clock arrival at the registers, because the
SoC balances its tree to the latency that the Liberty views state. At
673.4 ps less 20 ps of uncertainty, an input with a 270 ps budget leaves
383 ps to its first register, and an output with a 300 ps budget leaves
353 ps from its last register. So every port is registered next to its pin.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps and a
mesh on M8 and M9, with the supply pins on M9. M5 straps cross every RAM to
reach its M4 supply pins. Static IR drop must stay at or below 2% per rail,
with 1.5 mW for each 256 x 64 RAM and 1.2 mW for each 128 x 64 RAM.


Speed grade 1.485 GHz
---------------------

The 1.485 GHz macro of releases 1.0 to 1.3 carries the faults of the reset
crossing that the STATUS handshake repairs. The repair adds three flops,
two of them on ``apb_pclk`` (``u_armed_sync``), and changes the reset logic
of six synchronizer flops and two clear bits and the enable of the answer.
Release 1.2's spares hold no flop on an ``apb_pclk`` leaf, so the
repair cannot be made in the metal layers alone, and a functional ECO would
have to work on release 1.3's database, whose stall flag is made of spare
cells that a synthesis of the patched RTL does not name. The 1.485 GHz grade
is therefore a new layout: the 1.6335 GHz grade's flow and settings run on
the same sources at 673.4 ps (``grade/std/``, ``build/std``,
``signoff/tce_std.toml``), with release 1.0's limits and release 1.0's
outline, pins and supply mesh. Its constraints are the 1.6335 GHz grade's
with the period of release 1.0, so they name the stall snapshot by its RTL
name, ``status_data[53]``. Spares are added by release 1.2's spare stage, as
in the 1.6335 GHz grade. Releases 1.0 to 1.3 keep their layouts and scripts,
and ``make`` no longer builds their stages (the release list names the
commit at which they run).


Speed grade 1.6335 GHz
----------------------

The grade runs ``clk`` at 612.2 ps at SS 0.63 V 100 C, eleven times the
148.5 MHz video reference, with every other limit of the specification
unchanged. It is a drop-in for the 1.485 GHz macro in the SoC row. The outline,
pin shapes and order, clock pin, supply pins and mesh, and RAM types are
release 1.3's, and so is the function, bit for bit, with the frame statistics
and the stall flag. Its layout is new. The grade synthesizes release 1.3's
patched RTL (release 1.0's RTL with the frame statistics and stall flag
patches) with the repair of the reset crossing (``crossing/rtl.patch``) at
its own period, and ``grade/fast/`` holds its constraints and its settings.
It has no RTL patch of its own, so the reuse path stays at 19 cycles and the
dispatch loop at one.

Timing margin
~~~~~~~~~~~~~

The grade runs ``clk`` at 612.2 ps at SS, 61.2 ps less than release 1.3, with the same 20 ps of
setup uncertainty, 5% OCV and absolute port budgets. Its function is release 1.3's, so we start
from release 1.3's final layout and time it at the grade's period before changing anything. On the
flow's own extraction that layout misses setup by 55.3 ps at 1,666 endpoints (TNS -42.0 ns), and
on sign-off's extraction by 49.5 ps at 1,487 endpoints. The grade must therefore find 55.3 ps on
its worst path, counted on the flow's SPEF, which is the one that the hand-off views carry. These
figures are from the timing survey (``make fast-survey``, run 023) of release 1.3's build of
df76d5c.

At the grade's period release 1.3's stall snapshot flop needs the held-data bound of the other
``STATUS`` bits, one grade core period without clock latency. Without it the crossing to
``apb_pclk`` is timed between edges 2.2 ps apart and fails by about 400 ps, which is not a real
path. The grade's own netlist comes from the patched RTL, so its flag is an ordinary register of
``tce_regs`` and is bounded by the crossing constraints of the grade.

The failing paths are in the units that hold the tightest paths of every release: the colour
conversion, the reuse refit, the candidate unit and the eight lanes. Their wires are short (nets
are at most 4% of a failing path's delay), so placement will not find the margin. Two kinds of
path need different fixes. The lanes, the conversion's own stages and the port paths are mostly
LVT, and SLVT closes them. The reuse refit and the candidate stage run about 18 cells and are
already about 90% SLVT, so they need useful skew or a register moved in the RTL.

.. list-table::
   :header-rows: 1

   * - Group (launch to capture)
     - Ends
     - Worst (ps)
     - Cause
     - Fix and expected gain on the worst path
   * - Reuse refit (``u_reuse``)
     - 241
     - -55.3
     - logic depth
     - skew 35.3 ps, SLVT 5.0 ps, placement 1.8 ps, RTL 13.2 ps
   * - Candidate unit (``u_search.u_cand``)
     - 380
     - -54.8
     - logic depth
     - skew 54.0 ps, SLVT 0.8 ps
   * - Ingress into colour conversion
     - 176
     - -54.6
     - fan-out
     - skew 45.9 ps, clone of ``blk_start`` 8.7 ps (56.0 ps alone)
   * - Colour conversion stages
     - 57
     - -49.2
     - Vt
     - SLVT 49.2 ps
   * - Colour conversion into reuse test
     - 134
     - -47.9
     - logic depth
     - SLVT 40.4 ps, placement 2.2 ps, RTL 5.3 ps
   * - Each lane
     - 39 to 63
     - -41.8 to -49.2
     - Vt
     - skew 29 to 47 ps, SLVT the rest
   * - Ports into ingress and egress
     - 146
     - -37.3
     - Vt, skew
     - skew 26.1 ps, SLVT 11.2 ps
   * - Dispatch loop (``dec_valid`` to ``ready_q``)
     - 1
     - -28.5
     - Vt
     - skew 26.3 ps, SLVT 2.2 ps (SLVT alone up to 98.8 ps)
   * - All failing endpoints
     - 1,666
     - -55.3
     -
     - left after skew 625, after clones 561, after SLVT 16, after placement 14, after RTL 0

The fixes are taken cheapest first. Useful skew moves a capture register later by at most the
slack of the stage that it launches, within the 60 ps skew and 380 ps insertion limits, and a port
register stays within 5% of the period (30.6 ps) of the mean arrival. SLVT is taken to save 15 to
20% of an LVT cell's delay. Swapping every LVT cell on a failing path (6,087 cells) would take the
SLVT share from 9.9% to 18.2%, well inside the 32% limit. The dispatch loop is never pipelined, so
it takes SLVT and a stronger decision flop (``dec_valid`` is an SDFHx1 that takes 93.9 ps to drive
its five loads). The 14 endpoints left after the other fixes, 10 in the reuse refit and 4 from the
conversion into the reuse test, need a register moved in the RTL.

The skew gains are upper bounds, since each register is moved alone and hold was not timed. Hold
at FF is only +3.1 ps in release 1.3, so every capture register that is moved later must have its
hold paths padded.

Search buffer credit
~~~~~~~~~~~~~~~~~~~~

The search takes a credit in the cycle in which the window advances (cycle 0
below), and the credit can be taken again for another block from cycle 29,
with ``enc_tready`` high and no reuse result at arbitration. The 29 cycles are
the 16 in which the sequencer issues the block to the lanes and the 13
registers that its last evaluations and its result then pass through, the
credit counter included. At L = 8 a block starts every 16 cycles, so the
credit of a block must be free again by the start of the block after next,
32 cycles after its own. Any stage added on the search path, from the lane
issue up to ``search_release``, must keep the credit's return within 32
cycles of the block's start, which leaves room for three. A reuse result that
wins arbitration holds the search result for one cycle, and low
``enc_tready`` holds it for as long as it lasts, so 29 is the least count and
the one the rule is checked against.

=====  =============================  =====================  ==========================================
Cycle  Stage                          File                   Registers
=====  =============================  =====================  ==========================================
0      window advance, credit taken   ``tce_search.sv``      ``credits`` (from ``win_advance``)
1-16   sequencer, slices 0 to 15      ``tce_search.sv``      ``busy``, ``count``
17     lane issue                     ``tce_search.sv``      ``lane_palettes``, ``stage_endpoints[1]``,
                                                             ``stage_count[1]``, ``stage_valid[1]``
18     lane input                     ``tce_lane.sv``        ``pixel``, ``palette``
19     channel distances              ``tce_pixel_eval.sv``  ``distance``
20     squared errors                 ``tce_pixel_eval.sv``  ``colour_error``
21     least error and index          ``tce_pixel_eval.sv``  ``error``, ``index``
22     lane error groups              ``tce_search.sv``      ``stage_sum``, ``lane_indices``
23     candidate sum                  ``tce_search.sv``      ``candidate_sum``, ``candidate_done``
24     best so far, result            ``tce_search.sv``      ``best_error``, ``best_endpoints``,
                                                             ``srch_valid``
25     search buffer                  ``tce_egress.sv``      ``search_entry``, ``search_write``
26     arbitration                    ``tce_egress.sv``      ``select_valid``, ``select_result``
27     egress register, handshake     ``tce_egress.sv``      ``out_valid`` (``enc_tvalid``),
                                                             ``enc_tdata``, ``out_reuse``
28     credit return                  ``tce_egress.sv``      ``search_release``
29     credit free                    ``tce_search.sv``      ``credits``
=====  =============================  =====================  ==========================================

The cycle of a stage is the first in which its registers hold the block's
last evaluations (slice 15) or its result. The counter reads ``credits`` and
not ``search_release``, so a credit returned in cycle 28 starts a block in
cycle 29 at the earliest.

The counts below are from the testbench runs of release 1.3's patched RTL at
3b02bce, with display statements in a copy of the RTL. Over all twelve runs
(7,681 blocks), every block that met neither a reuse result at arbitration
nor low ``enc_tready`` counted exactly 29. The workload run prints 16.000
search cycles per block at 8 lanes, which is 128 lane cycles per block.

============  ======  ===========================  =====
Run           Blocks  Count, ``enc_tready`` high   Most
============  ======  ===========================  =====
workload      960     29 (960)                     29
hist_timing   519     29 (257), 30 (1 reuse win)   76
backpressure  480     29 (429)                     1421
============  ======  ===========================  =====

Closing the grade
~~~~~~~~~~~~~~~~~

The survey's plan was taken in its order of cost, and each step was judged on
a whole layout (runs 024 to 026). The flow's settings for the grade
(``grade/fast/settings.tcl``) differ from the release's in five places.

Repairs may change a cell's Vt from the clock tree stage on. Swaps at
placement, where the clocks are still ideal, took the SLVT share from 13% to
33% in run 024, over the 32% limit, for paths that the tree then relieved.

The ECO starts by sending back to LVT every SLVT cell whose paths keep
10 ps of setup, cell by cell with the timer, and takes a swap back where a
path falls under that. A swap keeps the cell's footprint and pins, so the
wiring stands. In run 025 this sent 14,538 of 23,117 SLVT cells back and left
15.9% of the cells SLVT.

The candidate unit's palette registers (1,536 flops on 38 leaf nets) take
their clock one pad buffer later, about 20 ps. They end the 23-cell
interpolation cone, the only group that still missed after run 025's ECO
(-1.5 ps), and the paths they launch into the candidate bank kept 306 ps.
The 48 hold checks that this broke were padded by the tree stage's hold
repair.

Every repair aims for 8 ps of setup, the ECO's routed repair included, to
leave room for the next stage's wires.

The ECO sizes the buffers of the two ports that the functional constraints
hold, ``scan_mode`` and ``scan_en``, so that no load of theirs sees an edge
slower than 100 ps (``flow/held_ports.tcl``). No repair looks at a net held
by case analysis, yet flat timing carries its edge through the gates that it
reaches. In run 028 ``scan_mode``'s BUFx2 gave 199 ps at an off-path input of
the APB reset fan-out, and the functional SS view's arc from ``apb_pclk`` to
``apb_pready`` came out 12.94 ps shorter than flat timing, over the views'
10 ps limit. As a BUFx8 (run 031) the arc is within 2.03 ps, and no other cell
of the layout changed.

============================  ========  ========  ========  ========  ========
Figure                        Run 024   Run 025   Run 026   Run 028   Limit
============================  ========  ========  ========  ========  ========
Setup at SS, flow's SPEF      -0.04 ps  -1.5 ps   +2.5 ps   +6.0 ps   >= 0
Hold, flow's SPEF             +6.2 ps   +6.2 ps   +5.9 ps   +4.6 ps   >= 0
SLVT share                    32.9%     15.9%     13.0%     12.1%     <= 32%
Placed utilization            71%       72%       72%       72%       -
Final utilization             73%       73%       73%       74.0%     <= 75%
============================  ========  ========  ========  ========  ========

Run 028 is the grade with its spares. Its floorplan keeps four rows free
across each RAM channel, centred 14.4 um under the core's north edge, until
the end of the ECO, where release 1.2's spare plan seats the upper channel
clusters. Without them the history channels had no room for a cluster's scan
flop (run 027). The spare stage's area budget is 75% of the core less the
placed cells and a 30 um2 reserve, 350.6 um2 in run 028, of which the 1,479
spares take 158.6 um2. By sign-off's extraction the grade has +10.8 ps of
setup at SS and +4.6 ps of hold at FF.

No path needed the RTL retiming that the plan kept for last. The reuse
refit and the candidate unit closed with SLVT on the cells that synthesis
had left LVT, the useful skew, and the repairs' sizing.
