Design review
=============

The plan was read before any design work by working concrete cases through
it, and a fault was kept only where a failing case showed it. A second
reading of the control design added DR-12 to DR-15. The frame statistics
change of release 1.1 was given the same reading, which added DR-16 to DR-20,
the spare cell plan of release 1.2, which added DR-21 to DR-25, the stall
flag plan of release 1.3, which added DR-26 to DR-29, and the plan of the
1.6335 GHz speed grade (release 1.4), which added DR-30 to DR-34.
Every finding was accepted. The specification and the RTL carry the fixes of
DR-1 to DR-15, and the documents and the RTL of release 1.1 those of DR-16,
DR-17, DR-19 and DR-20, and the layout ECO of release 1.1 (``eco/frame_stats``)
that of DR-18. The spare stage of release 1.2 (``eco/spares``) carries the
fixes of DR-21 to DR-25, the patches and stage of release 1.3
(``eco/stall``) those of DR-26 to DR-29, and the grade's sources, settings and
configuration (``grade/fast``, ``signoff/tce_fast.toml``) those of DR-30 to
DR-34. The runs named below are runs of the testbench (``tb/``, and for
DR-16 to DR-20 its release 1.1 patch), and the figures come from its workload
run.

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
   * - DR-16
     - The plan captured the counts at the frame's last reuse decision. With
       ``enc_tready`` held low, or with up to 128 queued blocks still to
       drain, a read while ``STATUS`` bit 8 still reads 1 returns the counts
       of the open frame. Capturing there also needs the decision's last
       flag, which release 1.0 leaves unconnected at ``u_reuse``, and
       ``u_reuse`` holds five of the ten worst setup paths of release 1.0.
     - high
     - The counts run from a registered copy of ``dec_valid`` and
       ``dec_pass`` outside ``u_reuse``, which gets no new logic. The running
       pair moves to the held pair when the frame's last block has left on
       egress, at the edge where ``STATUS`` bit 8 falls.
     - Every run reads each frame's pair while the next frame runs and
       compares it with the model. ``hist_tlast`` reads while the last
       beats wait under ``enc_tready`` low (``STATUS`` bit 8 still 1, the
       previous pair returned), and aims the close at the sample edge of
       each register in steps from -2 to +4 cycles (the log's ``closing
       cycle hit`` line). The row in the interface specification (Where
       requests meet) gives the outcome. ``make -C tb bad`` in the patched
       copy holds a fault that captures at the last accept.
   * - DR-17
     - Two short frames back to back close between the two handshaked
       reads, so ``FRAME_REUSED`` of frame N is paired with
       ``FRAME_SEARCHED`` of frame N + 1, and their sum is not the number of
       blocks of either frame.
     - medium
     - Both registers carry an 8-bit frame number in bits 31:24. Software
       takes the pair only when the two numbers agree, and reads both again
       otherwise.
     - ``hist_tlast``: eight frames close between the two reads of a pair,
       the numbers differ, and each repeated pair agrees with the model.
       ``hist_timing`` runs 259 one-block frames, so the frame number
       wraps.
   * - DR-18
     - The plan's ECO chose the clock leaf and the scan chain of each new
       ``clk`` flop by distance. The flops sit among the APB registers,
       where the nearest leaf is the ungated ``apb_pclk`` net and the
       nearest chain is chain 0, which holds ``apb_pclk`` flops only.
       Equivalence then fails on the new register's clock, or a chain
       crosses domains, which the shift simulation could not see because it
       toggled both clocks together. Insertion at the nearest chain position
       also breaks the chains' order by leaf and adds shift hold paths
       against a hold margin of +3.3 ps.
     - high
     - Each new flop takes its leaf from its own clock and its chain from
       its own domain, and is inserted next to a chain flop on the same
       leaf. A new chain listing is handed off.
     - ``make check-scan`` clocks each chain by its own domain alone and
       traces every chain flop's clock to its port, on both layouts, and
       ``make check-scan-domain-bad`` (a ``clk`` flop moved into chain 0)
       fails as it must, in CI. Sign-off ``equiv``, ``slack`` and ``frozen``
       (clock tree) on the ECO layout.
   * - DR-19
     - The constraints bound only ``status_data``, ``snapshot`` and
       ``status_clear`` between the clocks and declare no clock groups. A
       new holding register, or a select from the APB side into the core,
       is then timed as a synchronous path between edges of 673.4 ps and
       5 ns and fails slack, and the crossing check finds a crossing that is
       not listed.
     - high
     - The held pair and the frame number widen ``u_regs.status_data`` to 53
       bits, loaded when the core answers the ``STATUS`` handshake, and the
       APB side picks the field by the accessed word. The constraints and
       the crossing list stay as they were.
     - Sign-off ``crossings``, ``constrained`` and ``slack`` on the ECO
       layout with the constraints and crossing list of release 1.0.
   * - DR-20
     - A write to ``FRAME_REUSED`` or ``FRAME_SEARCHED`` under the rules of
       ``STATUS`` loads ``status_clear``, so writing all ones to clear the
       statistics clears the sticky history error bits, and the write ends
       without an error.
     - medium
     - A write to either register ends at once with ``apb_pslverr``, changes
       nothing and starts no handshake.
     - ``hist_tlast`` writes all ones to each register while a history
       error is pending, sees ``apb_pslverr``, and reads the error as 1
       afterwards. ``apply`` checks that the write ends without wait states
       and changes nothing.
   * - DR-21
     - Spare flops with CLK and SE tied. The clock trace stops at a tie
       cell, the scan-enable trace finds SE pins off the ``scan_en`` tree,
       and the parent's timing and the hand-off SDC check list unclocked
       registers. A fix that later hangs a spare flop on a clock leaf moves
       that leaf's arrival against +3.3 ps of FF hold, and no clock buffer
       can be added in metal.
     - high
     - Each spare flop's CLK joins a ``clk`` leaf whose registers keep 20 ps
       of setup and 10 ps of hold slack at D, SI and Q on release 1.1's
       parasitics, at most three to a leaf, and its SE joins the nearest
       ``scan_en`` net. Only D and SI are tied.
     - ``make check-clock`` (the spare flops among the sinks),
       ``make check-spares`` (CLK traced to ``clk``, SE to ``scan_en``) and
       ``make check-handoff-sdc`` on the 1.2 layout. Sign-off ``frozen``
       lists the 112 spare flops as the only change to the clock tree, and
       ``slack`` gives setup and hold at every corner beside release 1.1's
       (run 019).
   * - DR-22
     - The incremental route moves neighbours. The router reroutes untouched
       nets and clock trunks (1,763 nets in release 1.1), while the frozen
       netlist allows no repair, so a moved trunk or neighbour can push FF
       hold (+3.3 ps) or SS setup (+11.9 ps) below zero and shift the clock
       latency that the views state.
     - high
     - In a session of its own, every other net becomes special with its
       wiring as fixed shapes, the router routes the spare nets and the
       joined leaves and scan enables alone, and their wiring goes back into
       the patched layout. A spot where the held wiring shuts in a spare's
       pin or leaves a violation is avoided and the plan is made again.
       Under ``[frozen]`` every layer from M1 to M9 is held, with the routed
       nets as the only exceptions, and ``nets_rerouted`` is capped at the
       plan's count.
     - Sign-off ``frozen`` (every layer) and ``goals`` (459 nets routed
       against a cap of 459), ``slack`` at every corner, and
       ``make check-views`` with the latencies of the views against flat
       timing (run 019).
   * - DR-23
     - No clusters reach the RAM channels. The channels of 33.6 to 42 um run
       the macro's height and hold the RAM pin registers and the worst FF
       hold path, about 40 um from any cluster outside the RAM rows.
     - medium
     - Channel clusters stand in every channel from just above the
       soft-blocked mouth up to the registers at the top, and the 20 um rule
       is measured over every start register.
     - ``make check-spares`` measures every start register's distance to a
       full or channel cluster (furthest 18.45 um in the plan), and
       ``make check-spares-channel-bad`` (a channel cluster removed) must
       fail on that channel's registers, in CI.
   * - DR-24
     - Spares excused by name. A later fix wires a spare flop into logic and
       leaves it off the chains, and the scan check and the structure
       ``[[allow]]`` still call it a spare, so the macro holds a working
       register outside scan.
     - high
     - A flop counts as a spare only while D and SI are on a tie and QN is
       open, by the spare listing and the netlist together. Every other flop
       must be on exactly one chain of its own clock's domain. Sign-off
       ``structure`` passed on the spare layout with no ``[[allow]]`` entry,
       so no spare is excused by name there either.
     - ``make check-scan`` counts every flop, with two bad inputs in CI on
       the 1.1 and 1.2 layouts: ``check-scan-spare-used-bad`` (a used spare
       off the chains) and ``check-scan-dropped-bad`` (a start flop taken
       off its chain).
   * - DR-25
     - The mix does not fit the margins. A fix on a colour conversion, reuse
       or candidate path (about 10 ps) can't afford an LVT x1 stage and a
       40 um detour, metal can't change a threshold, and a spare flop that
       joins a chain needs a hold delay at FF that no cluster held.
     - medium
     - SLVT x2 clusters stand on a 10 um grid over those three units, and
       every full cluster holds two hold delay cells of the flow's own type
       (one in a channel cluster).
     - The spare listing and ``make check-spares`` count functions by
       cluster kind and unit, and run 019 gives the SLVT share and the power
       beside release 1.1's.

   * - DR-26
     - The read-path OR of the stall bit lacks the completion select.
       ``access_word`` keeps 0x013 after a ``FRAME_SEARCHED`` read with the
       flag set, and the next access's setup cycle loads ``read_data`` from
       ``read_value`` with the OR still active: ``THRESHOLD`` reads 0x20_1000
       for 0x00_1000 and ``ID`` 0x5463_4501, and a threshold written back
       rises by 2,097,152.
     - high
     - The term ORed into the D input of ``read_data[21]`` is the snapshot
       AND the ``access_word`` decode of ``FRAME_SEARCHED`` AND the
       completion select that loads the handshake answer, which the plan
       finds as nets of release 1.2 by simulation and proves against the
       patched netlist before the layout run.
     - The patched bench's back-to-back reads of ``FRAME_SEARCHED`` with the
       flag set and then ``ID``, ``THRESHOLD`` (bit 21 at 0 and 1), ``CTRL``,
       a coefficient and ``FRAME_REUSED``, with the bad input
       ``stall_read_leak``. Sign-off ``equiv`` and ``crossings`` on the 1.3
       layout.
   * - DR-27
     - The new ``clk`` to ``apb_pclk`` crossing has no constraint. The held
       set names ``u_regs.status_data[*]``, not a spare, so the snapshot flop
       to the APB read register is timed as a synchronous path and fails
       setup by about 300 ps, and ``crossings`` reports it unlisted. The
       name in the shared SDC would match nothing in releases 1.0 to 1.2.
     - medium
     - Release 1.3 has its own mode constraints
       (``constraints/tce_stall_func.sdc`` and ``tce_stall_shift.sdc``, which
       add the flop on net ``stall_snapshot`` to the held set) and its own
       crossing list with a qualified entry naming the flop, generated from
       the plan and held to the build in CI.
     - Sign-off ``slack``, ``constrained`` and ``crossings`` on the 1.3
       configuration; the configurations of 1.0 to 1.2 read the shared files
       unchanged.
   * - DR-28
     - A reset on the snapshot tears a read. After the core answers a
       ``FRAME_SEARCHED`` read of a stalled frame, ``rst_n`` falls and a reset
       snapshot clears within about 1.35 ns, while the APB side learns of the
       reset only two ``apb_pclk`` edges later and completes the read with
       bit 21 at 0 beside the frame's number, or with the bit changing while
       it is sampled.
     - medium
     - The snapshot has no reset, like the rest of ``status_data``, and loads
       only when the core answers. The two flags keep their synchronous
       reset.
     - The patched bench's core reset swept across each ``apb_pclk`` cycle
       between the core's answer and completion, in every ``clk`` interval of
       each cycle and over five phase relations of the two clocks (run 022),
       in a run that sign-off's ``gatesim`` repeats on the synthesized and the
       final netlist, with the bad inputs ``stall_snapshot_reset``,
       ``stall_sweep_phases`` and ``stall_sweep_relations``. The fix left one
       case open: after a short core reset the core answered the same
       request again and reloaded the snapshot. From release 1.4.1 the core
       answers only after it has seen the request low since its reset, and
       ``make crossing-bench`` sweeps core resets of 1 to 40 ``clk`` edges
       across the answer (run 033).
   * - DR-29
     - The release 1.2 routing method rips up every changed net. In 1.3 those
       are timed start nets, whose sinks would all get new wiring at 73.7%
       utilization with no resize, against +11.7 ps of setup. An SLVT x2
       spare doubles a tight tap's pin load, and moving a spare to clear a
       router marker breaks the frozen placement and base layers.
     - medium
     - A tapped net keeps its wiring: its new pins and its nearest old pin
       are routed as a branch net of their own against the held wiring, and
       the branch's wiring is added to the net. Every tap is timed with its
       branch's load before the layout run and taken only with 20 ps of
       setup left, one branch to a net, and the one tight tap
       (``pix_tvalid``) takes a BUFx2. Only nets that lose a pin are rerouted
       whole, and no cell moves.
     - Sign-off ``frozen`` (placement, base layers, netlist and every layer
       with only the used spares and changed nets excepted) and ``goals`` (no
       cell added, removed, moved or resized; nets rerouted within the
       plan's count). ``make stall-slack`` gives every tapped and rerouted
       net's slack before and after, and ``make worst-paths`` compares the
       1.3 views with 1.2's.
   * - DR-30
     - The port input paths lose the whole 61.2 ps of the shorter period.
       ``pix_tvalid`` had +23.9 ps at 673.4 ps (run 020), so about -37 ps at
       612.2 ps. ``accept`` feeds the one-cycle ``pix_tready`` loop, the slot
       counters, the frame state and the 278-bit beat register's enable.
       Useful skew on port registers is bounded by the 30.6 ps window,
       cloning does not apply to one pin, and the loop can't be retimed.
     - high
     - The port paths are a survey group of their own. The plan allows the
       beat and history registers to load every cycle, with a registered
       accept downstream, at the cost of one reuse cycle. The grade did not
       need it: SLVT swaps on the port cones from the clock tree stage on
       closed them, with the ready register, slot counter and spacing count
       left in their loop.
     - The survey (run 023) with the port group, -37.3 ps on ``pix_tvalid``
       and -36.9 ps on ``enc_tready``. On the grade's layout (run 028) the
       same survey gives ``pix_tvalid`` +11.5 ps, ``enc_tready`` +11.7 ps and
       the dispatch loop +16.4 ps on the flow's SPEF. Sign-off ``slack`` and ``constrained`` on ``tce_fast``, the
       locked bench bit-exact on the grade's RTL and netlists at
       ``+period_ns=0.6122``, reuse latency 19 cycles (FIGURE line).
   * - DR-31
     - Search stages can break the two-entry search buffer. A credit taken at
       a block's start returns after the egress handshake. With two credits,
       one block per 16 cycles holds only while that takes at most 32 cycles,
       and four added stages would give 33 cycles, 16.5 cycles a block and
       132 lane-cycles against the locked 128.
     - medium
     - A search block's credit returns within 2 x 128/L = 32 cycles of its
       start, stated as a rule for any search-path stage (specification,
       Speed grade, Search buffer credit). The count is 29 cycles, and the
       grade adds no stage.
     - The bench workload's FIGURE lines on the grade's RTL, 16 search cycles
       a block at 8 lanes (128 lane-cycles, the locked goal), and the
       specification's count of 29, derived from the RTL and seen in every
       testbench run with ``enc_tready`` high and no reuse win.
   * - DR-32
     - Only 1.3 points of utilization are left. The floorplan check allows
       75%, release 1.3 stands at 73.7% with its spares, so about 275 um2
       remain in the fixed outline for clones, retiming flops, hold cells and
       spares.
     - medium
     - An area budget. Utilization was measured at the first placed run and
       the spare count is set from what is left, by the spare stage's area
       budget (75% of the core less the placed cells and a 30 um2 reserve).
       The ceiling is not raised. SLVT swaps cost no area, and the grade
       adds no retiming flop.
     - ``make check-floorplan`` on the grade's layout (74.0% with 1,479
       spares, run 028) and the area figures of runs 024 to 028 (72% placed
       at the first placed run).
   * - DR-33
     - CI can't stay within 30 minutes as planned. It took 33 minutes at
       release 1.3, release 1.0's chain alone takes 11.5, so a second full
       flow with its checks gives about 46 minutes with the same cores.
     - medium
     - CI routes release 1.0 (8 threads) and the grade (6 threads) side by
       side, each in its own build folder, with the bench runs of the five
       configurations beside them.
     - The CI time measured from clean clones with an empty HOME, 25 minutes
       at fd81e84 and 23 minutes at 8e0be0f (run 029), and 29 minutes 43
       seconds at 1b01e7d (run 032), each beside another run on the machine,
       18 minutes 12 seconds at bb3b5e4 with the 1.485 GHz grade routed in
       the 1.6335 GHz grade's place and the stages of releases 1.1 to 1.3
       left out (run 033), and the README's list of where each stage is
       checked.
   * - DR-34
     - The margin target was set on sign-off's extraction. Closing about
       50 ps by it ends near +0.3 ps there and about -5.4 ps on the flow's
       SPEF, which CI's routed check and the hand-off views read, so CI would
       fail on an unlisted negative slack.
     - low
     - The target is the margin on the flow's SPEF (55.3 ps in the survey),
       with sign-off's extraction as the cross-check (49.5 ps).
     - CI's routed slack check on the grade (``check-reports``, which now
       also fails on a summary slack of -0.0; +6.9 ps on the flow's ECO and
       +6.0 ps after the spare stage), ``make check-views`` (every arc of
       the six views within 3.1 ps of flat timing, run 031) and ``make
       worst-paths`` at 612.2 ps (worst 6.0 ps).

The same reading found that the tag is opaque and that no rule bounds the
length of a frame, so the frame statistics counts saturate at all ones
instead of wrapping (specification, Frame statistics). Saturation takes
2,097,151 blocks in one frame, about 17 million cycles at one block per 8
cycles. ``make frame-stats-saturation`` reaches it in a run of two frames of
2^21 + 16 blocks (about four minutes in Verilator), and checks both pairs
against the model.
