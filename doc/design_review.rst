Design review
=============

The plan was reviewed before any design work by readers who had no part in it.
They worked concrete cases through it and reported only faults they could show,
each with its failing case. A second reading of the control design added DR-12
to DR-15. Every finding was accepted, and the specification and the RTL carry
its fix. The runs named below are runs of the testbench (``tb/``), and the
figures come from its workload run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The window held only the current block, so the lanes idled for about
       three stages between blocks, 19 cycles a block against 16 at L = 8.
     - high
     - The window holds the current and the next block, and a third waits in
       the RAM output registers. The candidate unit works on the next block
       while the lanes evaluate the current one.
     - ``workload``: 16 cycles a block at 8 lanes, 128 lane-cycles against
       the limit of 128. Every run without an abort counts seven queue RAM
       reads for each searched block and none for a reused one, and the RAM
       model keeps its read data only for the cycle after a read, so an
       output register loaded at any other time gives a wrong block
       (``make -C tb bad``, sign-off mutant 93).
   * - DR-2
     - The frame barrier counted in the throughput figures, 8 + 15/1024
       cycles a block for an all-reuse frame against the limit of 8.0.
     - medium
     - The figures are the steady spacing of egress beats inside a frame.
       Fill and barrier costs are reported apart.
     - ``workload``: 8.0 and 16.0 cycles a block, fill and barrier as
       separate figures.
   * - DR-3
     - An ASTC record read in an ETC2 frame can carry diff = 1 with R1' = 31
       and dR = +1, which decodes as T mode.
     - medium
     - Reuse is inactive for a frame whose codec differs from the previous
       frame's and for the first frame after a core reset. A record whose
       second base overflows is never reused.
     - ``codec_switch`` (ETC2, ASTC and ETC2 frames with reuse on), and the
       model's unit test of an overflowing record (``make -C model check``).
   * - DR-4
     - The winner's indices had no path to the packer, and evaluating the
       winner again costs 144 lane-cycles a block.
     - medium
     - Each candidate keeps its 32 index bits with its error sum, and the
       best-so-far register takes them only on a strictly lower error.
     - Every search beat of every run is compared with the model, and
       ``ties`` builds equal errors.
   * - DR-5
     - A frame with reuse off left its records in the stream, so the frame
       after it read them.
     - high
     - With a history stream present every block takes one record, whether
       reuse is on or not.
     - ``reuse_onoff``: reuse on, off and on, with history present.
   * - DR-6
     - A block could be accepted before its record reached the head, and a
       write-first rule could starve the refill for about 32 block times.
     - high
     - pix_tready needs a valid history head, and the refill wins a bank
       that a write also wants, with hist_tready low meanwhile.
     - ``hist_timing``: throttled and delayed history, one-block frames,
       frames after a core reset.
   * - DR-7
     - hist_tlast had nowhere to be kept, and an early end discarded the
       whole next frame.
     - medium
     - A list of four frame-end positions sits beside the banks. An early end
       sends the rest of the frame to full search, a late end drops the
       surplus up to the next frame end, and both set a sticky STATUS bit.
     - ``hist_tlast``: early and late ends, a frame shorter than one bank,
       STATUS after every frame.
   * - DR-8
     - The settings commit was not atomic. A barrier could lift between two
       writes, an APB reset could tear the copy, and nothing reloaded the
       settings after a core reset.
     - high
     - APPLY locks the settings registers, and the core copies a snapshot
       through a four-phase handshake between frames and at every core reset
       release.
     - ``apply``, ``reset_apb`` (APB reset during a commit) and
       ``reset_core`` (non-default settings after the reset).
   * - DR-9
     - Ready registers stayed high into a synchronous reset, a reset
       sideband register blanked the chain, and a gate whose enable reset to
       idle hid the reset from its flops.
     - medium
     - Each ready output is ANDed with its reset synchronizer's output, the
       sideband register has no reset, and gate enables are forced on during
       reset.
     - ``reset_core`` and ``reset_apb``: resets between edges with valid
       high, and an access in the first cycle after release. Every run also
       passes on the synthesized and the final netlist from three random
       starts and from all ones (sign-off ``gatesim``, run 008).
   * - DR-10
     - Four history banks and seven queue RAMs overflowed their thirds of the
       die.
     - medium
     - Regions are given in um, with pin channels of at least 6 and 7 um and
       soft blockages only at the channel mouths.
     - The placed run and ``make check-floorplan``.
   * - DR-11
     - Gates below a hand-built trunk gave 84 ps of skew, and a port register
       40 ps off the mean fails the 33.7 ps bar.
     - medium
     - Every gate sits at a tap of equal depth, ungated registers hang on
       taps of the same depth, and the tree builder is given every gated net.
     - Run 004 (the first trees: the builder left 157 ps between gated
       and free nets, so the flow balances the leaf nets itself) and every
       tree since, measured by ``make check-clock``: run 008 has 315 ps of
       insertion, 23 ps of skew and every port register within 1.7 ps of
       the mean at SS.
   * - DR-12
     - The copy at a core reset release could take settings half written, or
       a snapshot that an APB reset had cleared.
     - high
     - The release copy runs through the same handshake, with the settings
       registers locked while copy_grant is high. The snapshot has no reset,
       and after an APB reset a new one waits until the request synchronizer
       has refilled.
     - ``reset_core`` (settings written during the reset are copied at
       release, and a core reset in the copy of an apply is followed by two
       frames with no apply) and ``reset_apb`` (an apply dropped by an APB
       reset in mid-frame, and APB resets in the copy of the reset values
       before the grant and after the core has copied, each followed by a
       frame with no apply). Each frame is compared with the model under the
       settings the specification leaves in force, and ``make -C tb bad``
       shows three faults of the handshake that only these frames catch. An
       APB reset in the copy of other settings is still followed by a new
       apply, which would repair a torn copy, and the reuse enable and
       threshold of a copy of the reset values cannot show.
   * - DR-13
     - An apply set between frames could miss the next frame.
     - medium
     - With no frame open and an apply pending, pix_tready is lowered, the
       settings are copied and acknowledged, and pix_tready rises again.
     - ``apply``: applies with no frame open and while a frame drains.
   * - DR-14
     - A reset asserted between edges reached the ready outputs through the
       AND at once, inside the setup window of the neighbours' registers.
     - medium
     - The reset synchronizers take assertion as well as release on a clock
       edge, so every effect of a reset starts on an edge.
     - ``reset_core`` and ``reset_apb``: ready outputs change only at an edge
       of their clock, two edges after the reset is sampled.
   * - DR-15
     - A beat held by a source through a core reset would be taken as the
       first beat after it.
     - low
     - rst_n resets both ends of the pixel, history and egress streams, so
       the sources drop their valid during it and restart at a frame
       boundary.
     - ``reset_core``: the reset lands with both sources holding a beat, and
       the next frame is offered in the first cycle after release.
