Chalcedony-TCE interface
========================

This document gives what is seen at the ports and registers of ``tce``,
fully enough to verify the macro from. The function behind it (formats,
conversion, candidates, errors) is in the specification.

Ports
-----

All streams are AXI4-Stream on ``clk``: a transfer takes place on a rising
edge with ``tvalid`` and ``tready`` both high. A source never withdraws
``tvalid`` or changes its data before the transfer, except during a core
reset.

==================  ====  =====  ==========================================
Port                Dir   Width  Function
==================  ====  =====  ==========================================
``clk``             in    1      core clock, 673.4 ps
``rst_n``           in    1      core reset, active low, asynchronous
``pix_tdata``       in    192    4:2:0 block, as in the specification
``pix_tuser``       in    20     block tag
``pix_tlast``       in    1      last block of the frame
``pix_tvalid``      in    1
``pix_tready``      out   1
``hist_tdata``      in    64     history record
``hist_tlast``      in    1      last record of the frame
``hist_tvalid``     in    1
``hist_tready``     out   1
``enc_tdata``       out   192    record in 191:128, block in 127:0
``enc_tuser``       out   20     tag of the block
``enc_tlast``       out   1      last block of the frame to leave
``enc_tvalid``      out   1
``enc_tready``      in    1
``frame_in``        in    16     sideband, not interpreted
``frame_out``       out   16     ``frame_in`` one ``clk`` cycle later
``apb_pclk``        in    1      APB clock, 5.0 ns, asynchronous to clk
``apb_presetn``     in    1      APB reset, active low, asynchronous
``apb_paddr``       in    12     byte address, bits 1:0 ignored
``apb_psel``        in    1
``apb_penable``     in    1
``apb_pwrite``      in    1
``apb_pwdata``      in    32
``apb_prdata``      out   32
``apb_pready``      out   1
``apb_pslverr``     out   1
``scan_en``         in    1      scan shift enable, also the ICG test enable
``scan_mode``       in    1      test mode: bypasses the reset synchronizers
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs (tied low in the RTL)
==================  ====  =====  ==========================================

After each accepted beat ``pix_tready`` is low for at least 7 cycles. It then
stays high until a beat is taken or a condition of the specification's
dispatch loop fails. ``hist_tready`` takes at most one record every other
cycle. The history port takes up to 1,026 records ahead of their blocks:
1,024 in the banks, one in the head register and one in the port register. A
record with ``hist_tlast`` waits in the port register while four frame ends
are stored in the banks (a last record in the head register is not one of
them). ``enc_tdata``, ``enc_tuser`` and ``enc_tlast`` hold while
``enc_tvalid`` is high and ``enc_tready`` low. ``scan_en`` and ``scan_mode``
are 0 in functional operation.

Registers
---------

APB3 with wait states: the access ends in the cycle where ``apb_psel``,
``apb_penable`` and ``apb_pready`` are high. Settings registers and ``APPLY``
answer without wait states, except an access whose setup phase comes before
the APB side has left reset, in the two ``apb_pclk`` edges after
``apb_presetn`` rises: it is taken once the APB side has, so it waits.
``STATUS``, ``FRAME_REUSED`` and ``FRAME_SEARCHED`` live in the core. An
access to ``STATUS`` and a read of either frame statistics register answer
after a handshake, a few ``apb_pclk`` cycles later. The frame statistics
registers exist from release 1.1. In release 1.0 their offsets are not in
the table, so an access ends with ``apb_pslverr`` and reads 0. The
``STALLED`` bit of ``FRAME_SEARCHED`` exists from release 1.3.

=======  ==============  ======  =============================================
Offset   Name            Access  Fields
=======  ==============  ======  =============================================
0x000    ID              RO      0x5443_4501
0x004    CTRL            RW      0 codec (0 ETC2, 1 ASTC), 1 history present,
                                 2 reuse enable
0x008    THRESHOLD       RW      21:0 reuse threshold
0x010    COEF_RY         RW      12:0 kRY, two's complement
0x014    COEF_RU         RW      12:0 kRU
0x018    COEF_RV         RW      12:0 kRV
0x01C    COEF_GY         RW      12:0 kGY
0x020    COEF_GU         RW      12:0 kGU
0x024    COEF_GV         RW      12:0 kGV
0x028    COEF_BY         RW      12:0 kBY
0x02C    COEF_BU         RW      12:0 kBU
0x030    COEF_BV         RW      12:0 kBV
0x040    APPLY           RW      0 write 1 to request an apply (a 0 has no
                                 effect); reads 1 while the apply is pending
                                 or the core is copying
0x044    STATUS          RO/W1C  0 history ended early, 1 history ended late
                                 (sticky, write 1 to clear), 8 a frame is open
                                 (read only)
0x048    FRAME_REUSED    RO      20:0 blocks of the last closed frame that
                                 passed the reuse test, 31:24 frame number
0x04C    FRAME_SEARCHED  RO      20:0 blocks of the last closed frame that
                                 went to the search queue, 21 STALLED (the
                                 last closed frame took a waiting beat late),
                                 31:24 frame number
=======  ==============  ======  =============================================

Reset values: ``CTRL`` 0, ``THRESHOLD`` 0, ``APPLY`` 0, the coefficients the
BT.709 matrix of the specification (1192, 0, 1836, 1192, -218, -546, 1192,
2163, 0, read back as 13-bit fields), ``STATUS`` 0, ``FRAME_REUSED`` and
``FRAME_SEARCHED`` 0. A core reset clears ``STATUS`` and both frame
statistics registers, frame number included, and an APB reset leaves all
three as they are. Unused bits
read 0 and ignore writes. CTRL, THRESHOLD and the coefficients are the
settings registers.

A frame closes at the ``clk`` edge at which ``STATUS`` bit 8 falls, once its
last block has left on egress. At that edge both counts of the closing frame
become readable, and the frame number steps by one (from 255 to 0 at the
wrap). While a frame is open, both registers return the previous frame's
values. Each count stops at 0x1F_FFFF instead of wrapping. A read returns
one register as the core held it at a single ``clk`` edge, so its count and
frame number always belong to one frame. Software reads both registers and
takes them as one frame's pair only when their frame numbers agree, and
otherwise reads both again. The two reads take at least 12 ``apb_pclk``
cycles, so the pair settles only while frames last longer than that, and
they must come less than 256 frames apart.

``STALLED`` tells software whether ingress kept up with the stream in the last
closed frame. It is 1 when, in that frame, there was a ``clk`` cycle in which
``pix_tvalid`` was high and ``pix_tready`` low, at least 8 cycles after the
frame's previous accepted beat, after the frame's first beat was taken and
before its last was. A source that delivers exactly one beat in 8 cycles never
sets it while queue slots, reuse entries and records keep up, and neither
does a beat that waits at the frame barrier before the
frame's first beat or for a settings copy between frames. It is set when a
beat waits late for a free queue slot (a run of searched blocks), for a reuse
entry (``enc_tready`` held low) or for a late history record. The bit follows
the counts: it belongs to the frame whose close makes it readable, it is read
with that frame's number at one ``clk`` edge, a core reset clears it and an
APB reset leaves it. Releases 1.0 to 1.2 read it as 0.

Every access ends with ``apb_pslverr`` set, and a write changes nothing, in
these cases:

* a write to a settings register while ``APPLY`` reads 1,
* a write to ``ID``, ``FRAME_REUSED`` or ``FRAME_SEARCHED`` (the write ends
  at once and starts no handshake),
* an access to an offset not in the table (reads return 0),
* an access to ``STATUS``, or a read of ``FRAME_REUSED`` or
  ``FRAME_SEARCHED``, while the core is in reset as the APB side sees it
  (reads return 0).

The APB side learns of a core reset through synchronizers. Counted in
``apb_pclk`` edges, with ``clk`` at 673.4 ps or 612.2 ps, it sees the core in
reset from the second ``apb_pclk`` edge after ``rst_n`` falls until, at the
latest, the second or third edge after ``rst_n`` rises, or, where an access
waited across a core reset too short for it to see, the second or third edge
after that access ended, however it ended. An access that is waiting when
``rst_n`` falls, or whose setup phase is sampled at the first or second edge
after the fall, either answers or ends with ``apb_pslverr``. An access whose
setup phase is sampled after that, and before the APB side sees the core out
of reset, ends at once with ``apb_pslverr``. Releases 1.0 to 1.4 take their
view from ``rst_n`` alone: an access whose setup phase is sampled at the
first or second edge after ``rst_n`` rises ends with ``apb_pslverr``,
although the core runs from the second ``clk`` edge after the rise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - History bank write and head refill need the same bank in one cycle
     - the refill goes first, and ``hist_tready`` is low for that cycle
   * - A reuse result and a search result are ready in the same cycle
     - the reuse result leaves first
   * - ``enc_tready`` low with results waiting
     - results wait in their buffers; ingress stops when no reuse entry or
       queue slot can be reserved, search stops when no search entry can be
       reserved. With ``enc_tready`` held low an empty macro takes 4 blocks
       that pass the reuse test, and 132 that go to search: 128 in the
       queue, 2 whose results hold the search buffer's two entries, and one
       each in the read window and the prefetch stage
   * - A queue slot is returned by a reuse pass and by a queue read in one
       cycle, while a block is accepted
     - both return in the same cycle; the counter moves by +2 - 1
   * - Settings write while ``APPLY`` reads 1
     - refused with ``apb_pslverr``, no change
   * - ``APPLY`` written while a frame is open
     - waits until the frame has drained, then governs the next frame
   * - ``APPLY`` written and acknowledged before a frame's first beat
     - governs that frame
   * - ``APPLY`` written while no frame is open, and the first beat of the
       next frame presented in the same cycles
     - order free: the apply governs the frame if the core saw it before it
       accepted the first beat, else the frame after; software waits for
       ``APPLY`` to read 0
   * - APB reset during a settings copy
     - the copy completes with the snapshot taken before the reset, or is
       taken again after it; never torn
   * - Core reset during a settings copy
     - the copy is abandoned; a new one runs at release
   * - Write 1 to a ``STATUS`` bit in the cycle its error is raised
     - the bit stays set
   * - ``STATUS`` access, or frame statistics read, during a core reset
     - ends at once with ``apb_pslverr`` once the APB side sees the reset;
       near either edge of ``rst_n`` it answers or ends with
       ``apb_pslverr`` (Registers)
   * - ``FRAME_REUSED`` or ``FRAME_SEARCHED`` read whose handshake the core
       answers at the edge at which a frame closes
     - the register reads either the previous frame's count with its number
       or the closed frame's count with its number, never a count of one
       frame with the number of the other
   * - A frame closes between the reads of ``FRAME_REUSED`` and
       ``FRAME_SEARCHED``
     - the two frame numbers differ, and software reads both again until
       they agree
   * - Write to ``FRAME_REUSED`` or ``FRAME_SEARCHED`` (any data, all ones
       included) while a history error is pending
     - ends at once with ``apb_pslverr`` and starts no handshake, so no
       ``STATUS`` bit changes and the pending error still reads 1
   * - Blocks of one frame
     - may leave in any order; ``enc_tlast`` marks the last to leave

Integration rules
-----------------

* ``rst_n`` resets both ends of the pixel, history and egress streams. The
  media engine drops ``pix_tvalid`` and ``hist_tvalid`` during a core reset
  and starts both streams at a frame boundary after it.
* The history stream is never held back until pixels are accepted.
* Software programs a frame's settings, writes ``APPLY``, and waits for
  ``APPLY`` to read 0 before presenting the frame's first block.
* Clock latency: the Liberty views state the insertion delay of ``clk``, and
  the SoC balances its tree to it.
