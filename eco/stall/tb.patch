diff --git a/tb/Makefile b/tb/Makefile
index 2020ffe..f9f17ee 100644
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -117,11 +117,73 @@ BAD_ERROR_stats_reset_in_ctrl := no APB reset fell in a statistics read
 BAD_RUN_stats_decision_late := workload
 BAD_ERROR_stats_decision_late := decision registered in the closing cycle
 
+# Bad inputs of the ingress stall flag: faults of the RTL, then patches of the
+# bench that take away the case a check asks for. Their patches stand outside
+# the copy, in the folder that STALL_BAD names (eco/stall/bad of the project).
+STALL_BAD ?=
+STALL_CASES := stall_never_set stall_spacing_ignored stall_barrier_counted stall_first_beat_counted \
+               stall_open_kept stall_core_reset_kept stall_apb_reset_cleared stall_read_leak \
+               stall_snapshot_reset stall_held_late
+BAD_RUN_stall_never_set := backpressure
+BAD_ERROR_stall_never_set := statistics in frame 1: STALLED reads 0
+BAD_RUN_stall_spacing_ignored := workload
+BAD_ERROR_stall_spacing_ignored := statistics in frame 1: STALLED reads 1 .* never waited late
+BAD_RUN_stall_barrier_counted := hist_timing
+BAD_ERROR_stall_barrier_counted := STALLED reads 1 .* frame 2 (1 blocks) never waited late
+BAD_RUN_stall_first_beat_counted := apply
+BAD_ERROR_stall_first_beat_counted := STALLED reads 1 .* frame 2 (40 blocks) never waited late
+BAD_RUN_stall_open_kept := reset_core
+BAD_ERROR_stall_open_kept := STALLED reads 1 .* frame 3 (64 blocks) never waited late
+BAD_RUN_stall_core_reset_kept := reset_core
+BAD_ERROR_stall_core_reset_kept := STALLED reads 1 in FRAME_SEARCHED 00200000, expected 0 after a core reset
+BAD_RUN_stall_apb_reset_cleared := reset_apb
+BAD_ERROR_stall_apb_reset_cleared := statistics in frame 3: STALLED reads 0 .* frame 2 (64 blocks) waited late
+BAD_RUN_stall_read_leak := backpressure
+BAD_ERROR_stall_read_leak := reads back to back after frame 0: 000 reads 54634501
+BAD_RUN_stall_snapshot_reset := reset_core
+BAD_ERROR_stall_snapshot_reset := read across a core reset in slot 1: torn
+BAD_RUN_stall_held_late := hist_tlast
+BAD_ERROR_stall_held_late := aimed FRAME_SEARCHED read .*, neither the pair before
+STALL_CASES += stall_queue_case stall_reuse_case stall_b2b_flag stall_history_case stall_spacing_case \
+               stall_barrier_case stall_copy_case stall_one_block_case stall_abort_case stall_reset_held_case \
+               stall_apb_reset_case stall_b2b_idle stall_sweep_late stall_sweep_unstalled
+BAD_RUN_stall_queue_case := backpressure
+BAD_ERROR_stall_queue_case := no all-search frame stalled on a full queue with egress open
+BAD_RUN_stall_reuse_case := backpressure
+BAD_ERROR_stall_reuse_case := no all-reuse frame stalled with egress held
+BAD_RUN_stall_b2b_flag := backpressure
+BAD_ERROR_stall_b2b_flag := reads back to back after frame 1: the registers hold no stalled frame
+BAD_RUN_stall_history_case := hist_timing
+BAD_ERROR_stall_history_case := no frame stalled on a late history record
+BAD_RUN_stall_spacing_case := workload
+BAD_ERROR_stall_spacing_case := no frame at one beat in 8 cycles read with the stall flag clear
+BAD_RUN_stall_barrier_case := apply
+BAD_ERROR_stall_barrier_case := no frame waited at the barrier
+BAD_RUN_stall_copy_case := apply
+BAD_ERROR_stall_copy_case := no frame waited for a settings copy between frames
+BAD_RUN_stall_one_block_case := hist_timing
+BAD_ERROR_stall_one_block_case := no one-block frame waited at ingress
+BAD_RUN_stall_abort_case := reset_core
+BAD_ERROR_stall_abort_case := no frame after the abort of a stalled frame
+BAD_RUN_stall_reset_held_case := reset_core
+BAD_ERROR_stall_reset_held_case := no core reset fell with the stall flag set
+BAD_RUN_stall_apb_reset_case := reset_apb
+BAD_ERROR_stall_apb_reset_case := no APB reset fell with the stall flag set
+BAD_RUN_stall_b2b_idle := backpressure
+BAD_ERROR_stall_b2b_idle := reads back to back after frame 0: read of 000 after 1 idle cycles
+BAD_RUN_stall_sweep_late := reset_core
+BAD_ERROR_stall_sweep_late := no FRAME_SEARCHED read answered with a core reset inside it
+BAD_RUN_stall_sweep_unstalled := reset_core
+BAD_ERROR_stall_sweep_unstalled := read across a core reset in slot 1: the registers hold no stalled frame
+BAD_CASES += $(STALL_CASES)
+bad_patch = $(if $(filter $(STALL_CASES),$(1)),$(STALL_BAD),$(ROOT)/tests/cases)/$(1).patch
+
 bad:
+	@test -n "$(STALL_BAD)" || { echo "bad: give STALL_BAD, the folder of the stall flag's bad inputs"; exit 1; }
 	@set -e; $(foreach name,$(BAD_CASES), \
 	    rm -rf $(BAD)/$(name) && mkdir -p $(BAD)/$(name)/tb && cp -r $(ROOT)/rtl $(BAD)/$(name)/ \
 	      && cp $(ROOT)/$(BENCH) $(BAD)/$(name)/tb/; \
-	    patch -s -d $(BAD)/$(name) -p1 < $(ROOT)/tests/cases/$(name).patch; \
+	    patch -s -d $(BAD)/$(name) -p1 < $(call bad_patch,$(name)); \
 	    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BUILD_JOBS) --top tce_tb \
 	      --Mdir $(BAD)/$(name)/verilator -o tce_tb \
 	      $(subst $(ROOT)/$(BENCH),$(BAD)/$(name)/$(BENCH),$(subst $(ROOT)/rtl/,$(BAD)/$(name)/rtl/,$(SOURCES))) \
diff --git a/tb/README.rst b/tb/README.rst
index 8fd88c7..02b241b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@ Testbench
 media engine on the three streams and software on APB, and it checks the
 port rules of the interface specification as it goes. From release 1.1 it also
 reads the frame statistics (``FRAME_REUSED`` and ``FRAME_SEARCHED``) after every
-frame and compares them with the model's ``stats.hex``. Every run ends with
+frame and compares them with the model's ``stats.hex``. From release 1.3 the
+stall flag in ``FRAME_SEARCHED`` bit 21 is compared as well, with the value
+that the bench works out from the pixel handshakes. Every run ends with
 ``BENCH PASS`` only when all its checks held. The first failure of a check
 prints ``ERROR`` with the frame and tag, and the run stops with ``BENCH
 FAIL`` after ten errors, at the end, or when the watchdog sees no stream
@@ -79,7 +81,10 @@ reset_core      ``+test=reset_core``        aborts with both sources holding a b
                                             core reset in the copy of an apply and two
                                             frames with no apply after it; statistics read
                                             zero after each abort, and a read right at
-                                            release ends with ``pslverr``
+                                            release ends with ``pslverr``; a record held
+                                            back so that every core reset falls with the
+                                            stall flag set, and the sweep of reads across a
+                                            core reset at the end (see Ingress stall flag)
 reset_apb       ``+test=reset_apb``         APB reset in the enable phase of an access in
                                             mid-traffic while an apply waits for the frame
                                             to drain (a CTRL read, then a ``FRAME_REUSED``
@@ -96,8 +101,11 @@ codec_switch    ``+test=codec_switch``      as workload, but each record is offe
                                             handshake before, so its write meets the head
                                             refill on one history bank
 reuse_onoff     ``+test=reuse_onoff``       as codec_switch
-backpressure    ``+test=backpressure``      ``enc_tready`` low until the ingress has
-                                            stopped for 400 cycles, then high for 20 to 300
+backpressure    ``+test=backpressure``      ``enc_tready`` high until the first frame has
+                                            sent its last pixel, then low until the ingress
+                                            has stopped for 400 cycles, then high for 20 to
+                                            300; reads back to back after the first two
+                                            frames
 hist_timing     ``+test=hist_timing``       history held back until the frame starts, then
                                             delayed at random, one-block frames, 259 of
                                             them in a row past the wrap of the frame number
@@ -108,7 +116,9 @@ hist_tlast      ``+test=hist_tlast``        STATUS after every frame, bit 8 insi
 apply           ``+test=apply``             refused writes while an apply waits for a frame
                                             to drain, applies while no frame is open,
                                             ``ID`` writes, unmapped offsets, unused bits,
-                                            writes of all ones to both statistics
+                                            writes of all ones to both statistics; a frame
+                                            whose apply waits for the frame before is
+                                            offered right after the ``APPLY`` write
 random_1        ``+test=random_1 +seed=1``  random gaps on both sources, bursts of
                                             ``enc_tready``, APB gaps, programming early or
                                             after the drain
@@ -171,6 +181,86 @@ that the pipeline gives, reached in ``apply``, ``reset_apb`` and
 ``reset_core``. The sign-off command takes ``tce_tb.sv`` alone, so its RTL,
 netlist and mutant runs go without the assertion.
 
+Ingress stall flag
+------------------
+
+Release 1.3 adds ``STALLED``, bit 21 of ``FRAME_SEARCHED``. The model has no
+cycle timing, so the bench works out each frame's flag from the ports. A beat
+waits late in a ``clk`` cycle in which ``pix_tvalid`` is high and
+``pix_tready`` low, 8 or more cycles after the frame's previous handshake,
+once the frame's first beat has been taken and before its ``pix_tlast`` beat
+is. Cycles in which the core reset has reached the ingress logic (from the
+second edge after ``rst_n`` is sampled low) do not count, and a frame taken
+again after an abort starts afresh. When the frame's last beat leaves, the
+edge at which the counts take its pair, the flag joins that pair. Every read
+of the statistics, the close tests included, then checks bit 21 with the rest
+of ``FRAME_SEARCHED``. A mismatch in bit 21 alone is reported as ``STALLED
+reads``, with the number of late cycles the frame had.
+
+The cause of a wait does not show at the ports, so the bench sorts the read
+frames by what it saw during their ingress. Each run below must show its
+cases or it fails.
+
+=============================  ============  ==============================================
+Case                           Run           Frame counted
+=============================  ============  ==============================================
+set by a full queue            backpressure  no history, no reused block, late waits and
+                                             ``enc_tready`` high all through its ingress
+                                             (frame 0: 320 blocks at 16 cycles a block of
+                                             search fill the 128 slots)
+set by a full reuse buffer     backpressure  reused blocks only, late waits with
+                                             ``enc_tready`` low
+set by a late record           hist_timing   late waits while a record it needs is not
+                                             offered, ``enc_tready`` high all through
+clear at one beat in 8 cycles  workload      16 blocks or more, every handshake 8 cycles
+                                             after the one before, ``pix_tvalid`` never low
+clear after a barrier wait     apply         its first beat waited late before the frame
+                                             before had left, and that frame reads clear
+clear after a copy wait        apply         its ``APPLY`` was written while the frame
+                                             before was open, and its first beat waited
+                                             after that frame had left
+one-block frame                hist_timing   one block, whose beat waited late
+first frame after an abort     reset_core    reads clear after the abort of a frame that
+                                             had waited late
+core reset                     reset_core    a read of zero after a core reset that fell
+                                             with the flag set
+APB reset                      reset_apb     a read of the flag set after an APB reset
+                                             that fell with it set
+=============================  ============  ==============================================
+
+Two runs have stimulus of their own for this. In ``apply``, a frame whose
+apply is written while the frame before is open is offered right away, so its
+first beat waits at the barrier and then through the copy. In ``reset_core``,
+the history source stops at block 16 (a quarter of the way to the abort in
+an aborted frame) of each frame with history that a core reset follows or
+aborts, and of the last frame, until that frame has waited late for 16 cycles.
+It must stop before the frame starts, because the core takes a frame's whole
+history ahead of its pixels.
+
+Reads back to back (DR-26). After each of the first two frames of
+``backpressure``, which both stall, the bench reads ``FRAME_SEARCHED`` and
+then ``ID``, ``THRESHOLD``, ``CTRL``, a coefficient and ``FRAME_REUSED``, each
+one right after another ``FRAME_SEARCHED`` read, with no idle cycle between
+accesses. ``THRESHOLD`` is first written to 0x00_1000 after frame 0 and to
+0x20_1000 after frame 1, so its bit 21 is read at 0 and at 1. Each register
+must read its own value, and each access must start in the cycle after the
+one before it ends.
+
+Reads across a core reset (DR-28). ``reset_core`` ends with four
+``FRAME_SEARCHED`` reads, each of a stalled frame and each with a core reset
+inside it. A read starts as the aimed reads of the close tests do, so the
+core answers at the second ``clk`` edge after the reference. The reset falls
+one and a half ``clk`` periods after that answer, or half-way through one of
+the three ``apb_pclk`` cycles that follow, the last of which ends the read.
+The first read finds the last frame held. Before each of the others, frame 12
+is offered again with a record held back. It follows a core reset and runs on
+the settings still in use, so its beats and pair must again match the model.
+Each read must end with the held word, whose bit 21 agrees with its frame
+number and count, or with ``pslverr`` and 0, and at least one must end with
+the word after the reset fell. The RTL of release 1.3 ends the first read
+with ``pslverr`` and the other three with the word. The sweep is part of
+``reset_core``, so the sign-off command also runs it on the netlists.
+
 Common checks
 -------------
 
@@ -310,6 +400,73 @@ patches pass every run. ``status_reset_waiting`` has the RTL fault of
 it with an APB reset in a STATUS read. The target takes about 26 minutes, four of
 them in the saturation run.
 
+The bad inputs of the stall flag, from release 1.3, are kept in ``eco/stall/bad/``
+of the project and not in the patched copy, so the copy's target needs their
+folder: ``make -C build/stall/src/tb bad STALL_BAD=$PWD/eco/stall/bad``, which
+``make bench-bad`` gives. Without it the target fails at once. Those from
+``stall_queue_case`` on change the bench, as above. The release 1.1 patches ``stats_searched_word`` and
+``stats_number_missing`` are rewritten for the line that now carries bit 21,
+with the same faults.
+
+==============================  ============  ============================================
+Patch                           Run           Error expected
+==============================  ============  ============================================
+``stall_never_set``             backpressure  the pair of frame 0 reads the flag clear: no
+                                              late wait sets it
+``stall_spacing_ignored``       workload      the pair of frame 0 reads the flag set: every
+                                              wait in a frame counts, also the 7 cycles of
+                                              the designed spacing
+``stall_barrier_counted``       hist_timing   one-block frame 2 reads the flag set: a wait
+                                              at the barrier after it counts for it
+``stall_first_beat_counted``    apply         frame 2 reads the flag set: waits before a
+                                              frame's first beat, its copy included, count
+``stall_open_kept``             reset_core    frame 3 reads the flag set: the late waits of
+                                              aborted frame 2 outlive the core reset
+``stall_core_reset_kept``       reset_core    ``FRAME_SEARCHED`` 0x0020_0000 after a core
+                                              reset: the held flag has no reset
+``stall_apb_reset_cleared``     reset_apb     the pair of frame 2 reads the flag clear after
+                                              the APB reset of frame 3
+``stall_read_leak``             backpressure  ``ID`` 0x5463_4501 right after
+                                              ``FRAME_SEARCHED``: bit 21 of the answer before
+                                              stays in the read data (DR-26)
+``stall_snapshot_reset``        reset_core    a torn read in slot 1 of the sweep: the core
+                                              reset clears the answer's bit 21 (DR-28)
+``stall_held_late``             hist_tlast    an aimed ``FRAME_SEARCHED`` read that is
+                                              neither side of the close: the flag moves one
+                                              edge after the number
+``stall_queue_case``            backpressure  no frame set by a full queue: back-pressure
+                                              from the first frame on
+``stall_reuse_case``            backpressure  no frame set by a full reuse buffer:
+                                              back-pressure only after the last pixel
+``stall_b2b_flag``              backpressure  reads back to back after frame 1 with no
+                                              stalled frame held: frame 1 runs with egress
+                                              open
+``stall_history_case``          hist_timing   no frame set by a late record: no gaps in the
+                                              history stream
+``stall_spacing_case``          workload      no frame at one beat in 8 cycles: the source
+                                              idles a cycle after each handshake
+``stall_barrier_case``          apply         no wait at the barrier: a first beat is
+                                              offered only once the frame before has left
+``stall_copy_case``             apply         no wait for a copy: frames are offered after
+                                              their copy
+``stall_one_block_case``        hist_timing   no one-block frame that waited: they are
+                                              offered 200 cycles after the frame before has
+                                              left
+``stall_abort_case``            reset_core    no first frame after the abort of a stalled
+                                              frame: no record is held back in aborted
+                                              frames
+``stall_reset_held_case``       reset_core    no core reset with the flag set: no record
+                                              is held back at all
+``stall_apb_reset_case``        reset_apb     no APB reset with the flag set: egress is held
+                                              only after the frame's last pixel
+``stall_b2b_idle``              backpressure  a read after ``FRAME_SEARCHED`` with an idle
+                                              cycle before it
+``stall_sweep_late``            reset_core    no read of the sweep answered with the reset
+                                              inside it: the resets fall six cycles later
+``stall_sweep_unstalled``       reset_core    a sweep read with no stalled frame held: no
+                                              record is held back in the frame offered again
+==============================  ============  ============================================
+
 Scan shift
 ----------
 
@@ -358,3 +515,11 @@ that was sampled in the closing cycle. The tests run at one phase window of
 the two clocks. A refused write is seen to start no handshake only in that it
 leaves the STATUS bits set. The saturation run is not in the list, so neither
 the sign-off command nor ``make -C tb`` runs it.
+
+The stall flag of a frame is seen only when the frame closes and its pair is
+read, so the flag of an aborted frame never shows, except through the frame
+after it. The cause of a late wait is inferred from the frame's blocks and
+from the egress and history streams around it. A design that set the flag
+on the right cycles for another reason would pass. The reads across a core
+reset run at one phase window of the two clocks and at one point of each
+``apb_pclk`` cycle, and the reads back to back only in the order given above.
diff --git a/tb/tce_tb.sv b/tb/tce_tb.sv
index cfa207b..e09691c 100644
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -329,6 +329,7 @@ module tce_tb;
   bit  hist_open = 0;
   int  hist_gate = -1;
   int  hist_gap = 0;
+  int  hist_stop_frame = -1;
 
   int  source_reset_edges = 0;
   longint source_cycle = 0;
@@ -371,6 +372,33 @@ module tce_tb;
   int          stats_release_reads = 0;
   int          stats_release_refused = 0;
 
+  // Ingress stall flag (FRAME_SEARCHED bit 21) as the port handshakes give it.
+  // A beat waits late in a cycle where it is offered and not taken, with at
+  // least ACCEPT_SPACING cycles since the frame's previous handshake, after the
+  // frame's first handshake and before its pix_tlast one. The report sorts the
+  // late cycles by what the bench saw around them, since the cause itself
+  // does not show at the ports.
+  localparam int ACCEPT_SPACING = 8;
+  localparam int STALL_BIT = 53;
+
+  bit ingress_open = 0;
+  int ingress_frame = -1;
+  int late_waits [MAX_FRAMES];
+  int late_waits_egress_held [MAX_FRAMES];
+  int late_waits_history_behind [MAX_FRAMES];
+  int egress_low_in_frame [MAX_FRAMES];
+  bit spacing_exact [MAX_FRAMES];
+  int first_waits [MAX_FRAMES];
+  int barrier_waits [MAX_FRAMES];
+  bit apply_early [MAX_FRAMES];
+  bit reset_after_late_wait [MAX_FRAMES];
+  bit flag_core_reset = 0;
+  int flag_cleared_reads = 0;
+  int flag_apb_reset_frame = -1;
+  int flag_kept_reads = 0;
+  int offered_frame = -1;
+  bit replaying = 0;
+
   // Timing of the sources
   function automatic int pix_gap_draw();
     int r;
@@ -515,7 +543,7 @@ module tce_tb;
       end
       if (!hist_tvalid || hist_transfer) begin
         if (hist_open && hist_frame < frame_count && hist_next < frame_sent_records(hist_frame)
-            && hist_gap == 0 && hist_lead_allows()) begin
+            && hist_gap == 0 && !hist_stopped() && hist_lead_allows()) begin
           r = first_record[hist_frame] + hist_next % frame_records(hist_frame);
           hist_tdata <= hist_mem[r][63:0];
           hist_tlast <= hist_next + 1 == frame_sent_records(hist_frame);
@@ -529,7 +557,9 @@ module tce_tb;
 
       // egress ready
       if (is_test("backpressure")) begin
-        if (backpressure_low) begin
+        if (pix_finished_frame < 0) begin
+          ready_level = 1;
+        end else if (backpressure_low) begin
           backpressure_count++;
           stalled = pix_tvalid && !pix_transfer && pix_next > 0;
           backpressure_stalled = stalled ? backpressure_stalled + 1 : 0;
@@ -563,12 +593,25 @@ module tce_tb;
     end
   end
 
+  // The model's pair of frame f with the stall flag that its handshakes gave
+  function automatic logic [63:0] stats_expected(input int f);
+    logic [63:0] pair;
+    pair = stats_mem[f];
+    pair[STALL_BIT] = late_waits[f] > 0;
+    return pair;
+  endfunction
+
   function automatic void stats_frame_closed(input int f);
-    stats_held = stats_mem[f];
+    stats_held = stats_expected(f);
     stats_held_frame = f;
     stats_close_time = $realtime;
   endfunction
 
+  // A record that frame f still needs is not offered
+  function automatic bit history_behind(input int f);
+    return !hist_tvalid && (hist_frame < f || (hist_frame == f && hist_next < frame_sent_records(f)));
+  endfunction
+
   // The last two beats of the guarded frame, which may close it
   function automatic bit close_held();
     if (egress_frame != stats_guard_frame || egress_frame >= frame_count || frame_aborted(egress_frame)) return 0;
@@ -686,6 +729,23 @@ module tce_tb;
       emitted_since_reset = 0;
     end
 
+    // late waits, with the ingress logic out of reset
+    if (!reset_samples[2]) begin
+      ingress_open = 0;
+    end else if (ingress_open) begin
+      if (enc_tready !== 1'b1) egress_low_in_frame[ingress_frame]++;
+      if (!pix_tvalid) spacing_exact[ingress_frame] = 0;
+      if (pix_tvalid && pix_tready === 1'b0 && cycle - last_pix_cycle >= ACCEPT_SPACING) begin
+        late_waits[ingress_frame]++;
+        if (enc_tready !== 1'b1) late_waits_egress_held[ingress_frame]++;
+        else if (history_behind(ingress_frame)) late_waits_history_behind[ingress_frame]++;
+      end
+    end else if (pix_tvalid && pix_tready === 1'b0 && cycle - last_pix_cycle >= ACCEPT_SPACING) begin
+      f = block_frame[pix_block_index];
+      first_waits[f]++;
+      if (egress_frame < f) barrier_waits[f]++;
+    end
+
     // pixel handshake
     if (pix_tvalid && pix_tready === 1'b1) begin
       progress = 1;
@@ -693,6 +753,17 @@ module tce_tb;
       f = block_frame[b];
       if (cycle - last_pix_cycle < 8)
         report_error($sformatf("pixel handshakes %0d cycles apart", cycle - last_pix_cycle));
+      if (!ingress_open) begin
+        ingress_frame = f;
+        late_waits[f] = 0;
+        late_waits_egress_held[f] = 0;
+        late_waits_history_behind[f] = 0;
+        egress_low_in_frame[f] = 0;
+        spacing_exact[f] = 1;
+      end else if (cycle - last_pix_cycle != ACCEPT_SPACING) begin
+        spacing_exact[f] = 0;
+      end
+      ingress_open = !pix_tlast;
       last_pix_cycle = cycle;
       block_cycle[b] = cycle;
       accepted_since_reset++;
@@ -813,6 +884,9 @@ module tce_tb;
   // APB master
   int apb_accesses = 0;
   int apb_last_waits = 0;
+  int apb_last_idle = 0;
+  longint apb_end_cycle = 0;
+  realtime apb_end_time = 0.0;
 
   function automatic int apb_gap_draw();
     int r;
@@ -844,6 +918,7 @@ module tce_tb;
       @(negedge apb_pclk);
     end
     apb_drive(1'b1, 1'b0, write, address, write ? wdata : 32'h0);
+    apb_last_idle = int'(apb_cycle - apb_end_cycle);
     @(posedge apb_pclk);
     @(negedge apb_pclk);
     apb_drive(1'b1, 1'b1, write, address, write ? wdata : 32'h0);
@@ -860,8 +935,10 @@ module tce_tb;
         finish_failed($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
       @(negedge apb_pclk);
     end
+    apb_end_time = $realtime;
     @(negedge apb_pclk);
     apb_drive(1'b0, 1'b0, 1'b0, address, 32'h0);
+    apb_end_cycle = apb_cycle;
     apb_accesses++;
     apb_last_waits = waits;
     if ($isunknown(error) || (!write && $isunknown(rdata)))
@@ -951,7 +1028,9 @@ module tce_tb;
     write_settings(s);
     if (is_test("apply") || random_timing || is_test("reset_apb")) check_registers("settings read back");
     apb_write(ADDR_APPLY, 32'h1, 0);
+    apply_early[f] = egress_frame < f;
     if (refuse_checks) begin
+      offer_frame(f);
       apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY while the frame before is open");
       for (int i = 0; i < 11; i++)
         apb_write(register_address(i), ~register_value(s, i) & register_mask(i), 1);
@@ -987,6 +1066,7 @@ module tce_tb;
   task automatic core_reset_hold(input int next, input bit in_copy = 0);
     stage = $sformatf("core reset before frame %0d", next);
     core_resets++;
+    if (stats_held[STALL_BIT]) flag_core_reset = 1;
     stats_held = '0;
     stats_held_frame = -1;
     repeat (4) @(posedge clk);
@@ -1129,6 +1209,7 @@ module tce_tb;
       #(between_edges(2.0 * APB_HALF_NS));
     end
     apb_presetn = 1'b0;
+    if (stats_held[STALL_BIT]) flag_apb_reset_frame = stats_held_frame;
     apb_resets++;
     @(negedge apb_pclk);
     apb_drive(1'b0, 1'b0, 1'b0, ADDR_CTRL, 32'h0);
@@ -1272,6 +1353,14 @@ module tce_tb;
     return $sformatf("the pair of frame %0d", stats_held_frame);
   endfunction
 
+  function automatic string stall_source();
+    int f;
+    f = stats_held_frame;
+    if (f < 0) return "expected 0 after a core reset";
+    if (late_waits[f] == 0) return $sformatf("frame %0d (%0d blocks) never waited late at ingress", f, frame_blocks(f));
+    return $sformatf("frame %0d (%0d blocks) waited late at ingress for %0d cycles", f, frame_blocks(f), late_waits[f]);
+  endfunction
+
   // Software takes the two registers as one frame's pair only when their frame
   // numbers agree, and reads both again otherwise.
   task automatic read_stats_pair(output logic [31:0] reused, output logic [31:0] searched);
@@ -1296,11 +1385,22 @@ module tce_tb;
     logic [31:0] reused;
     logic [31:0] searched;
     read_stats_pair(reused, searched);
-    if (reused !== stats_held[31:0] || searched !== stats_held[63:32])
+    if (reused === stats_held[31:0] && searched === (stats_held[63:32] ^ 32'h0020_0000)) begin
+      report_error($sformatf("%s: STALLED reads %b in FRAME_SEARCHED %h, %s", what, searched[21], searched,
+                             stall_source()));
+    end else if (reused !== stats_held[31:0] || searched !== stats_held[63:32]) begin
       report_error($sformatf("%s: FRAME_REUSED %h FRAME_SEARCHED %h, expected %h %h, %s", what, reused,
                              searched, stats_held[31:0], stats_held[63:32], stats_source()));
-    else if (stats_held_frame >= 0)
+    end else if (stats_held_frame >= 0) begin
       stats_read_frame[stats_held_frame] = 1;
+      if (stats_held_frame == flag_apb_reset_frame) begin
+        flag_kept_reads++;
+        flag_apb_reset_frame = -1;
+      end
+    end else if (flag_core_reset) begin
+      flag_cleared_reads++;
+      flag_core_reset = 0;
+    end
     if (stats_held[20:0] == 21'h1F_FFFF || stats_held[52:32] == 21'h1F_FFFF)
       $display("%t %s: FRAME_REUSED %h FRAME_SEARCHED %h, a count at all ones", $realtime, what, reused, searched);
     stats_checks++;
@@ -1467,7 +1567,7 @@ module tce_tb;
     end while (sample_edge - request < AIM_PHASE_LOW_PS || sample_edge - request > AIM_PHASE_HIGH_PS);
     release_edge = sample_edge + offset * period;
     old_word = kind == 2 ? stats_held[63:32] : stats_held[31:0];
-    new_word = kind == 2 ? stats_mem[f][63:32] : stats_mem[f][31:0];
+    new_word = kind == 2 ? stats_expected(f)[63:32] : stats_expected(f)[31:0];
     fork
       apb_access(1'b0, aim_address(kind), 32'h0, data, error, 1);
       begin
@@ -1622,6 +1722,232 @@ module tce_tb;
     end
   endtask
 
+  // Ingress stall flag
+  localparam int STALL_HOLD_CYCLES = 16;
+  localparam int SWEEP_SLOTS = 4;
+
+  int sweep_reads = 0;
+  int sweep_answered = 0;
+
+  function automatic int frame_reused_blocks(input int f);
+    int reused;
+    reused = 0;
+    for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++) reused += int'(beat_reused(i));
+    return reused;
+  endfunction
+
+  // In reset_core a record is held back in each frame with history that a
+  // core reset follows or aborts after 16 blocks or more, in the last frame
+  // and in its replays below, so that these resets fall with the flag set.
+  function automatic bit stall_wanted(input int f);
+    if (!is_test("reset_core") || frame_records(f) == 0) return 0;
+    if (replaying) return 1;
+    if (frame_aborted(f)) return frame_abort(f) >= 16;
+    return f + 1 == frame_count || frame_core_reset(f + 1);
+  endfunction
+
+  function automatic int next_stall_frame(input int f);
+    for (int g = f; g < frame_count; g++)
+      if (stall_wanted(g)) return g;
+    return -1;
+  endfunction
+
+  // The history source stops at the record of block stall_record(f) of such
+  // a frame until the frame has waited late for STALL_HOLD_CYCLES cycles or
+  // has sent its last block. It must stop before the frame starts, because
+  // it otherwise sends the whole frame's history ahead of the pixels.
+  function automatic int stall_record(input int f);
+    return frame_aborted(f) ? frame_abort(f) / 4 : 16;
+  endfunction
+
+  function automatic bit hist_stopped();
+    return hist_frame == hist_stop_frame && hist_next >= stall_record(hist_frame);
+  endfunction
+
+  task automatic stall_frame(input int f);
+    wait (pix_frame == f && !pix_start_request && (pix_next > 0 || pix_finished_frame == f));
+    while (late_waits[f] < STALL_HOLD_CYCLES && pix_finished_frame != f) @(posedge clk);
+    hist_stop_frame = next_stall_frame(f + 1);
+  endtask
+
+  // Reads with no idle cycle between them, each register right after a
+  // FRAME_SEARCHED read of a stalled frame (DR-26). Each must give its own
+  // value, THRESHOLD with bit 21 written as threshold_bit.
+  task automatic back_to_back_reads(input int f, input bit threshold_bit);
+    logic [11:0] address [5];
+    logic [31:0] value [5];
+    logic [31:0] threshold;
+    string what;
+    what = $sformatf("reads back to back after frame %0d", f);
+    stage = what;
+    stats_guard_frame = f + 1;
+    if (stats_held_frame != f || !stats_held[STALL_BIT])
+      report_error($sformatf("%s: the registers hold no stalled frame (%s)", what, stats_source()));
+    threshold = {10'b0, threshold_bit, 21'h00_1000};
+    apb_write(ADDR_THRESHOLD, threshold, 0);
+    address = '{ADDR_ID, ADDR_THRESHOLD, ADDR_CTRL, ADDR_COEF + 12'(4 * f), ADDR_FRAME_REUSED};
+    value[0] = ID_VALUE;
+    value[1] = threshold;
+    value[2] = register_value(registers, 0);
+    value[3] = register_value(registers, 2 + f);
+    value[4] = stats_held[31:0];
+    apb_expect(ADDR_FRAME_SEARCHED, stats_held[63:32], 0, what);
+    for (int i = 0; i < 5; i++) begin
+      apb_expect(address[i], value[i], 0, what, 1);
+      if (apb_last_idle != 0)
+        report_error($sformatf("%s: read of %h after %0d idle cycles", what, address[i], apb_last_idle));
+      apb_expect(ADDR_FRAME_SEARCHED, stats_held[63:32], 0, what, 1);
+    end
+    apb_write(ADDR_THRESHOLD, register_value(registers, 1), 0);
+    stats_guard_frame = -1;
+  endtask
+
+  // FRAME_SEARCHED of a stalled frame read across a core reset (DR-28). The
+  // read starts as the aimed reads of the close tests do, so the core answers
+  // two clk edges after the reference. The reset falls in apb_pclk cycle
+  // `slot` counted from that answer: one and a half clk periods after it, or
+  // half-way through a later cycle, up to the one in which the read ends. The
+  // read must end with the held word, its flag agreeing with its frame
+  // number and count, or with pslverr and 0.
+  task automatic read_across_reset(input int slot);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic error;
+    longint start;
+    longint request;
+    longint sample_edge;
+    longint answer;
+    longint fall;
+    longint period;
+    string outcome;
+    stage = $sformatf("FRAME_SEARCHED read across a core reset in slot %0d", slot);
+    expected = stats_held[63:32];
+    if (!stats_held[STALL_BIT])
+      report_error($sformatf("read across a core reset in slot %0d: the registers hold no stalled frame (%s)", slot,
+                             stats_source()));
+    period = clk_period_ps();
+    do begin
+      @(negedge apb_pclk);
+      start = to_ps($realtime);
+      request = start + to_ps(3.0 * APB_HALF_NS);
+      sample_edge = clk_edge_after(request);
+    end while (sample_edge - request < AIM_PHASE_LOW_PS || sample_edge - request > AIM_PHASE_HIGH_PS);
+    answer = sample_edge + 2 * period;
+    if (slot == 0) fall = answer + period + period / 2;
+    else fall = clk_edge_after(request + slot * to_ps(2.0 * APB_HALF_NS) + to_ps(APB_HALF_NS)) - period / 2;
+    fork
+      apb_access(1'b0, ADDR_FRAME_SEARCHED, 32'h0, data, error, 1);
+      begin
+        #(real'(fall - start) / 1000.0);
+        rst_n = 1'b0;
+      end
+    join
+    sweep_reads++;
+    watchdog_kick = 1;
+
+    outcome = "pslverr";
+    if (error === 1'b1) begin
+      if (data !== 32'h0) report_error($sformatf("%s: %h with pslverr", stage, data));
+    end else if (data === expected) begin
+      outcome = "the held word";
+      if (fall < to_ps(apb_end_time)) sweep_answered++;
+    end else if (data[31:24] === expected[31:24] && data[20:0] === expected[20:0]) begin
+      report_error($sformatf("%s: torn, %h has bit 21 %b with the number and count of frame %0d (%h)", stage, data,
+                             data[21], stats_held_frame, expected));
+    end else begin
+      report_error($sformatf("%s: %h, expected %h or pslverr", stage, data, expected));
+    end
+    $display("%t FRAME_SEARCHED read across a core reset: reset %0d ps after the answer, %0d ps before the read ended, %s %h",
+             $realtime, fall - answer, to_ps(apb_end_time) - fall, outcome, data);
+  endtask
+
+  // The sweep ends reset_core, one read and reset for each slot. The first
+  // read finds the last frame held. Before each later one, the frame after a
+  // core reset whose settings are still in use is offered again, with a
+  // record held back. It runs as the first frame after a reset, as it did
+  // the first time, so the model's beats and pair still hold.
+  task automatic sweep_resets();
+    int replay;
+    replay = -1;
+    for (int f = 0; f < frame_count; f++)
+      if (frame_core_reset(f) && !frame_aborted(f) && frame_records(f) > 0 && frame_settings(f) === active) replay = f;
+    if (replay < 0) finish_failed("no frame after a core reset runs on the settings in use, to be offered again");
+    for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
+      if (slot > 0) begin
+        replaying = 1;
+        hist_stop_frame = replay;
+        for (int i = first_beat[replay]; i < first_beat[replay] + frame_beats[replay]; i++) beat_count[i] = 0;
+        egress_frame = replay;
+        open_egress_frame();
+        offered_frame = -1;
+        run_frame(replay);
+        check_stats_after(replay, $sformatf("statistics of frame %0d offered again", replay));
+        replaying = 0;
+      end
+      read_across_reset(slot);
+      core_reset_hold(replay);
+      programmed_in_reset = 0;
+    end
+  endtask
+
+  task automatic report_stall();
+    int set;
+    int clear;
+    int queue_full;
+    int reuse_full;
+    int history_late;
+    int exact;
+    int barrier;
+    int copy;
+    int one_block;
+    int after_reset;
+    set = 0;
+    clear = 0;
+    queue_full = 0;
+    reuse_full = 0;
+    history_late = 0;
+    exact = 0;
+    barrier = 0;
+    copy = 0;
+    one_block = 0;
+    after_reset = 0;
+    for (int f = 0; f < frame_count; f++) begin
+      if (frame_aborted(f) || !stats_read_frame[f]) continue;
+      if (late_waits[f] > 0) set++;
+      else clear++;
+      if (late_waits[f] > 0 && egress_low_in_frame[f] == 0 && frame_records(f) == 0 && frame_reused_blocks(f) == 0)
+        queue_full++;
+      if (late_waits_egress_held[f] > 0 && frame_reused_blocks(f) == frame_beats[f]) reuse_full++;
+      if (late_waits_history_behind[f] > 0 && egress_low_in_frame[f] == 0) history_late++;
+      if (late_waits[f] == 0 && spacing_exact[f] && frame_blocks(f) >= 16) exact++;
+      if (barrier_waits[f] > 0 && f > 0 && stats_read_frame[f - 1] && late_waits[f - 1] == 0) barrier++;
+      if (late_waits[f] == 0 && apply_early[f] && first_waits[f] > barrier_waits[f]) copy++;
+      if (frame_blocks(f) == 1 && first_waits[f] > 0) one_block++;
+      if (late_waits[f] == 0 && reset_after_late_wait[f]) after_reset++;
+    end
+    $display("stall flag: %0d frames read set, %0d clear; set by a full queue %0d, a full reuse buffer %0d, a late record %0d",
+             set, clear, queue_full, reuse_full, history_late);
+    $display("stall flag clear at one beat in 8 cycles %0d, after a barrier wait %0d, after a copy wait %0d, one-block frames that waited %0d, first frames after the abort of a stalled frame %0d",
+             exact, barrier, copy, one_block, after_reset);
+    $display("stall flag: %0d reads of 0 after a core reset that fell with it set, %0d reads of 1 after an APB reset that did",
+             flag_cleared_reads, flag_kept_reads);
+    if (is_test("workload") && exact == 0) report_error("no frame at one beat in 8 cycles read with the stall flag clear");
+    if (is_test("apply") && barrier == 0) report_error("no frame waited at the barrier after a frame read with the stall flag clear");
+    if (is_test("apply") && copy == 0) report_error("no frame waited for a settings copy between frames");
+    if (is_test("backpressure") && queue_full == 0) report_error("no all-search frame stalled on a full queue with egress open");
+    if (is_test("backpressure") && reuse_full == 0) report_error("no all-reuse frame stalled with egress held");
+    if (is_test("hist_timing") && history_late == 0) report_error("no frame stalled on a late history record");
+    if (is_test("hist_timing") && one_block == 0) report_error("no one-block frame waited at ingress");
+    if (is_test("reset_core")) begin
+      if (after_reset == 0) report_error("no frame after the abort of a stalled frame read with the stall flag clear");
+      if (flag_cleared_reads == 0) report_error("no core reset fell with the stall flag set");
+      $display("%0d FRAME_SEARCHED reads across a core reset, %0d answered with the reset inside them", sweep_reads,
+               sweep_answered);
+      if (sweep_answered == 0) report_error("no FRAME_SEARCHED read answered with a core reset inside it");
+    end
+    if (is_test("reset_apb") && flag_kept_reads == 0) report_error("no APB reset fell with the stall flag set");
+  endtask
+
   // Frames
   task automatic prepare_frame(input int f);
     bit after_abort;
@@ -1683,20 +2009,26 @@ module tce_tb;
                              settings_text(frame_settings(f)), settings_text(active)));
   endtask
 
+  task automatic offer_frame(input int f);
+    pix_start_delay = random_timing ? pick(STREAM_SEQUENCE, 0, 120) : 0;
+    pix_start_frame = f;
+    pix_start_request = 1;
+    if (hist_gate < f) hist_gate = f;
+    offered_frame = f;
+  endtask
+
   task automatic run_frame(input int f);
     int accepted;
     if (frame_aborted(f)) check_stats_after(f - 1, $sformatf("statistics before frame %0d", f));
     stats_guard_frame = f;
     stage = $sformatf("frame %0d", f);
-    pix_start_delay = random_timing ? pick(STREAM_SEQUENCE, 0, 120) : 0;
-    pix_start_frame = f;
-    pix_start_request = 1;
-    if (hist_gate < f) hist_gate = f;
+    if (offered_frame != f) offer_frame(f);
     watchdog_kick = 1;
 
     if (frame_aborted(f)) begin
       stage = $sformatf("frame %0d up to its abort", f);
       accepted = frame_abort(f);
+      if (stall_wanted(f)) stall_frame(f);
       wait (pix_frame == f && !pix_start_request && pix_next >= accepted);
 
       // Both sources hold a beat when the reset falls, right after a
@@ -1712,6 +2044,7 @@ module tce_tb;
         rst_n = 1'b0;
       end
       aborts++;
+      reset_after_late_wait[f + 1] = ingress_frame == f && late_waits[f] > 0;
       core_reset_hold(f + 1);
       return;
     end
@@ -1719,7 +2052,9 @@ module tce_tb;
     if (is_test("reset_apb") && frame_apb_reset(f) && !frame_program(f) && f > 0) apb_reset_in_traffic(f);
     if (is_test("hist_tlast")) check_frame_open(f);
     check_stats_after(f - 1, $sformatf("statistics in frame %0d", f));
+    if (is_test("backpressure") && f > 0) back_to_back_reads(f - 1, f == 2);
     stage = $sformatf("pixels of frame %0d", f);
+    if (stall_wanted(f)) stall_frame(f);
     wait (pix_finished_frame == f);
     if (is_test("hist_tlast")) stats_close_test(f);
   endtask
@@ -1762,6 +2097,15 @@ module tce_tb;
       if (frame_copies(f) > 1 && (frame_aborted(f) || longint'(frame_blocks(f)) * frame_copies(f) >= 64'h4000_0000))
         finish_failed($sformatf("frame %0d: %0d copies of %0d blocks", f, frame_copies(f), frame_blocks(f)));
       stats_read_frame[f] = 0;
+      late_waits[f] = 0;
+      late_waits_egress_held[f] = 0;
+      late_waits_history_behind[f] = 0;
+      egress_low_in_frame[f] = 0;
+      spacing_exact[f] = 0;
+      first_waits[f] = 0;
+      barrier_waits[f] = 0;
+      apply_early[f] = 0;
+      reset_after_late_wait[f] = 0;
       first_block[f] = blocks;
       first_record[f] = records;
       for (int b = blocks; b < blocks + frame_blocks(f) && b < MAX_BLOCKS; b++) block_frame[b] = f;
@@ -1930,6 +2274,7 @@ module tce_tb;
     $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, clk_period_ns);
     load_vectors();
     open_egress_frame();
+    hist_stop_frame = next_stall_frame(0);
     if (draw(STREAM_SEQUENCE) == draw(STREAM_SEQUENCE)) finish_failed("the random streams do not advance");
 
     // power-on reset, in either order in the random runs
@@ -1998,6 +2343,8 @@ module tce_tb;
     if (!frame_aborted(frame_count - 1) && (hist_frame != frame_count - 1 || hist_next < frame_sent_records(hist_frame)))
       report_error($sformatf("history stream stopped at record %0d of frame %0d", hist_next, hist_frame));
 
+    if (is_test("reset_core")) sweep_resets();
+
     $display("%0d beats checked (%0d reused), %0d core resets, %0d APB resets, %0d APB accesses",
              beats_checked, beats_reused, core_resets, apb_resets, apb_accesses);
     $display("most blocks held inside at once: %0d", held_most);
@@ -2010,6 +2357,7 @@ module tce_tb;
       report_error("no core reset fell in a cycle with pix_tready high");
     check_queue_reads();
     report_stats();
+    report_stall();
     if (is_test("workload")) report_figures();
     $display("simulated %0d core cycles", cycle);
     if (error_count > 0) finish_failed($sformatf("%0d errors", error_count));
diff --git a/tests/cases/stats_number_missing.patch b/tests/cases/stats_number_missing.patch
index 95c390a..7b3f40a 100644
--- a/tests/cases/stats_number_missing.patch
+++ b/tests/cases/stats_number_missing.patch
@@ -6,8 +6,8 @@ Bad input of the frame statistics checks: FRAME_SEARCHED reads frame number 0, s
        status_word = {status_data[52:45], 3'd0, status_data[23:3]};
      end
      if (access_word == WORD_FRAME_SEARCHED) begin
--      status_word = {status_data[52:45], 3'd0, status_data[44:24]};
-+      status_word = {8'd0, 3'd0, status_data[44:24]};
+-      status_word = {status_data[52:45], 2'd0, status_data[53], status_data[44:24]};
++      status_word = {8'd0, 2'd0, status_data[53], status_data[44:24]};
      end
    end
  
diff --git a/tests/cases/stats_searched_word.patch b/tests/cases/stats_searched_word.patch
index 912114c..2bd1736 100644
--- a/tests/cases/stats_searched_word.patch
+++ b/tests/cases/stats_searched_word.patch
@@ -6,8 +6,8 @@ Bad input of the frame statistics checks: FRAME_SEARCHED answers with the count
        status_word = {status_data[52:45], 3'd0, status_data[23:3]};
      end
      if (access_word == WORD_FRAME_SEARCHED) begin
--      status_word = {status_data[52:45], 3'd0, status_data[44:24]};
-+      status_word = {status_data[52:45], 3'd0, status_data[23:3]};
+-      status_word = {status_data[52:45], 2'd0, status_data[53], status_data[44:24]};
++      status_word = {status_data[52:45], 2'd0, status_data[53], status_data[23:3]};
      end
    end
  
