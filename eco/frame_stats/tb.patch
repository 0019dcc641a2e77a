diff --git a/tb/Makefile b/tb/Makefile
index 276511a..411ea55 100644
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -33,7 +33,7 @@ define run_all
 	@! grep -q ' FAIL ' $(2)/summary.txt
 endef
 
-.PHONY: all build run fourstate bad clean
+.PHONY: all build run saturation fourstate bad clean
 all: run
 
 build: $(BUILD)/verilator/tce_tb
@@ -47,6 +47,12 @@ $(BUILD)/verilator/tce_tb: $(SOURCES) $(ROOT)/tb/Makefile
 run: $(BUILD)/verilator/tce_tb
 	$(call run_all,$(BUILD)/verilator/tce_tb,$(BUILD)/logs)
 
+# Both counts of the frame statistics up to all ones: two frames of 2^21 + 16
+# blocks, about 50 million core cycles, so the run stays out of the list above
+saturation: RUN := stats_saturation
+saturation: $(BUILD)/verilator/tce_tb
+	$(call run_all,$(BUILD)/verilator/tce_tb,$(BUILD)/saturation-logs)
+
 # Bad inputs of the queue read and settings checks. Each patch of tests/cases goes
 # into a copy of the RTL under build/tests, and its run must end in BENCH FAIL with
 # an error that matches the pattern given.
@@ -79,7 +85,15 @@ bad:
 	    else echo "$(name): the $(BAD_RUN_$(name)) run did not fail as it must ($(BAD)/$(name)/run.log)"; exit 1; fi;)
 	@echo "BENCH BAD PASS"
 
--include $(ROOT)/tools/sim.mk
+# The four-state simulator's commands stand in the project's tools folder. A
+# patched copy of the sources has none, so it takes TOOLS from the command line.
+TOOLS ?= $(ROOT)/tools
+ifneq ($(wildcard $(TOOLS)/sim.mk),)
+include $(TOOLS)/sim.mk
+else
+fourstate:
+	@echo "no four-state set-up in $(TOOLS); give TOOLS=the project's tools folder"; exit 1
+endif
 
 clean:
 	rm -rf $(BUILD)/verilator $(BUILD)/logs
diff --git a/tb/README.rst b/tb/README.rst
index 233d9dd..1634443 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,9 @@ Testbench
 ``tce_tb`` drives one ``tce`` (instance ``dut``) from the C model's vectors in
 ``tb/vectors/NAME/`` and checks every egress beat against them. It plays the
 media engine on the three streams and software on APB, and it checks the
-port rules of the interface specification as it goes. Every run ends with
+port rules of the interface specification as it goes. From release 1.1 it also
+reads the frame statistics (``FRAME_REUSED`` and ``FRAME_SEARCHED``) after every
+frame and compares them with the model's ``stats.hex``. Every run ends with
 ``BENCH PASS`` only when all its checks held. The first failure of a check
 prints ``ERROR`` with the frame and tag, and the run stops with ``BENCH
 FAIL`` after ten errors, at the end, or when the watchdog sees no stream
@@ -21,7 +23,14 @@ Running
 ``make -C tb`` builds the bench in Verilator into ``build/tb/`` and runs the
 twelve runs from the project's root, with a table of results, run times and
 the workload's figures. ``make -C tb fourstate`` runs the same in the
-four-state simulator (see ``tools/``). ``RUN="apply ties"`` selects runs. The
+four-state simulator (see ``tools/``). ``RUN="apply ties"`` selects runs.
+``make -C tb saturation`` runs the long run of the frame statistics, which
+stays out of the list (below).
+
+A patched copy of the sources has no ``tools/`` folder, so there the
+four-state runs need the project's own, as in ``make -C
+build/frame_stats/src/tb fourstate TOOLS=$PWD/tools``. Without it the target
+fails rather than run nothing. The
 RTL files come from ``design.json``, and the RAM and clock gate models from
 ``tb/models/``. The sign-off command takes the same RAM models for the bench,
 the netlist runs and the mutants.
@@ -39,6 +48,15 @@ them unless a core reset lies between. Programming may start as soon as the
 frame before has handed over its last block, since the core holds the apply
 until that frame has drained.
 
+While a frame runs, the bench reads the pair of the frame before (or zero
+after a core reset) and compares both registers, frame number included, with
+that frame's word of ``stats.hex``. Meanwhile the last two beats of the running
+frame are held back, so no frame closes between the two reads. Before a core
+reset between frames, the pair is read once the frame before has drained, and
+at the end of the run after the last frame has. A pair whose frame numbers
+differ is read again, as software does. The run fails if any frame that
+closed was never read this way.
+
 Runs
 ----
 
@@ -48,23 +66,27 @@ Run             Plusargs                    Timing and checks beyond the common
 workload        ``+test=workload``          sustained traffic, ``enc_tready`` high, prints
                                             the figures below
 reset_core      ``+test=reset_core``        aborts with both sources holding a beat,
-                                            STATUS ends with ``pslverr`` and settings keep
-                                            their values during the reset, settings written
-                                            during the reset are copied at release, the
-                                            next frame is offered in the first cycle after
-                                            release, a STATUS read is under way when a
-                                            reset between frames falls, a core reset in
-                                            the copy of an apply and two frames with no
-                                            apply after it
+                                            STATUS and both statistics end with ``pslverr``
+                                            and settings keep their values during the
+                                            reset, settings written during the reset are
+                                            copied at release, the next frame is offered in
+                                            the first cycle after release, a STATUS read is
+                                            under way when a reset between frames falls, a
+                                            core reset in the copy of an apply and two
+                                            frames with no apply after it; statistics read
+                                            zero after each abort, and a read right at
+                                            release ends with ``pslverr``
 reset_apb       ``+test=reset_apb``         APB reset in the enable phase of an access in
                                             mid-traffic while an apply waits for the frame
-                                            to drain, and during a settings commit, access
-                                            in the first cycle after it, reset values, the
-                                            core keeps its settings and the next frame
-                                            runs on them with no apply, APB resets in the
-                                            copy of the reset values before the grant and
-                                            after the core has copied, each followed by a
-                                            frame with no apply
+                                            to drain (a CTRL read, then a ``FRAME_REUSED``
+                                            and a ``FRAME_SEARCHED`` read in their
+                                            handshake), and during a settings commit,
+                                            access in the first cycle after it, reset
+                                            values, the core keeps its settings and the
+                                            next frame runs on them with no apply, APB
+                                            resets in the copy of the reset values before
+                                            the grant and after the core has copied, each
+                                            followed by a frame with no apply
 codec_switch    ``+test=codec_switch``      as workload, but each record is offered six
                                             ahead of its block and seven cycles after the
                                             handshake before, so its write meets the head
@@ -73,12 +95,16 @@ reuse_onoff     ``+test=reuse_onoff``       as codec_switch
 backpressure    ``+test=backpressure``      ``enc_tready`` low until the ingress has
                                             stopped for 400 cycles, then high for 20 to 300
 hist_timing     ``+test=hist_timing``       history held back until the frame starts, then
-                                            delayed at random, one-block frames
+                                            delayed at random, one-block frames, 259 of
+                                            them in a row past the wrap of the frame number
 hist_tlast      ``+test=hist_tlast``        STATUS after every frame, bit 8 inside it, and
-                                            write 1 to clear
+                                            write 1 to clear; writes of all ones to both
+                                            statistics while a STATUS error bit is pending;
+                                            the close tests of the frame statistics (below)
 apply           ``+test=apply``             refused writes while an apply waits for a frame
                                             to drain, applies while no frame is open,
-                                            ``ID`` writes, unmapped offsets, unused bits
+                                            ``ID`` writes, unmapped offsets, unused bits,
+                                            writes of all ones to both statistics
 random_1        ``+test=random_1 +seed=1``  random gaps on both sources, bursts of
                                             ``enc_tready``, APB gaps, programming early or
                                             after the drain
@@ -86,6 +112,50 @@ random_2        ``+test=random_2 +seed=2``  as random_1
 ties            ``+test=ties``              as codec_switch
 ==============  ==========================  ===============================================
 
+The sign-off command takes at most twelve runs, so the frame statistics add
+none. Their tests sit in the runs above, and the count saturation has a run of
+its own outside the list:
+
+================  ===============================  ==========================================
+Run               Plusargs                         Content
+================  ===============================  ==========================================
+stats_saturation  ``+test=stats_saturation``       two frames of 2,097,168 blocks (16 blocks
+                                                   sent 131,073 times), all reused and then
+                                                   all searched, so that each count passes
+                                                   2^21 - 1; then a short frame
+================  ===============================  ==========================================
+
+It simulates about 50 million core cycles, which took 200 s in Verilator.
+
+Frame statistics
+----------------
+
+The close tests run in every frame of ``hist_tlast``, the twelve frames of
+release 1.0 and twelve short ones added for them. Once the frame's last block
+is taken, ``enc_tready`` stays low. With the last blocks waiting, STATUS must
+read bit 8 set and the statistics the pair of the frame before. The bench then
+lets the beats leave one at a time until one is left.
+
+That last beat is released at a chosen ``clk`` edge against one read. The read
+starts at a falling ``apb_pclk`` edge such that its request, raised two rising
+edges later, lies 150 to 500 ps before the next ``clk`` edge, the reference. The
+sample of the core then falls at the same edge from the reference in every
+frame. The edge of the release steps from -2 to +4 against the reference, one
+step for every three frames, with a STATUS, a ``FRAME_REUSED`` and a
+``FRAME_SEARCHED`` read in turn. Each read must return the frame open or
+closed as a whole: STATUS bit 8, or the pair and frame number of one side of
+the close.
+
+At the end of the run the bench lists, for each register, the offsets at which
+the frame read closed and open. These must form one step inside the window.
+Where STATUS bit 8 first reads 1, the handshake samples the core in the edge
+in which bit 8 falls, because one edge earlier it read 0. The log names the
+statistics read at that offset with a line starting ``closing cycle hit``.
+Every read that sees the frame still open is followed by a read of the other
+register after the close, so the frame numbers differ. The bench then reads the
+pair again, and it must agree with the model. The run fails if this never
+happens.
+
 Common checks
 -------------
 
@@ -102,7 +172,11 @@ Common checks
   which catches a ready output gated by the raw reset. The sources keep
   their beat until the reset reaches their own logic, two edges in.
 * Control outputs and valid beats carry no unknown bits after reset.
-* Every APB access ends with the ``pslverr`` the register map gives.
+* Every APB access ends with the ``pslverr`` the register map gives. Writes to
+  ``FRAME_REUSED`` and ``FRAME_SEARCHED`` end in the first cycle of the enable
+  phase.
+* After every frame, the pair of frame statistics agrees with the model
+  (above).
 * The queue RAMs read seven words for each block that went to full search
   and none for a reused block, counted from the end of the power-on reset
   at every ``rclk`` edge with ``ren_in`` high. An abort loses blocks that were
@@ -175,3 +249,13 @@ carry no history stream. The clocks run at one ratio (7.4 core cycles to an
 APB cycle by default), so the handshake is not run near equal frequencies.
 A write of 1 to a ``STATUS`` bit in the cycle its error is raised is not
 aimed at.
+
+The close tests find the sample edge of the statistics from the ports. They
+assume that the registers are read as flip-flops, which take the value from
+before the edge. A design that passed the new value on in that edge would
+move the step one offset later, which the tests also accept, and the
+``closing cycle hit`` line would then name the read one edge after the one
+that was sampled in the closing cycle. The tests run at one phase window of
+the two clocks. A refused write is seen to start no handshake only in that it
+leaves the STATUS bits set. The saturation run is not in the list, so neither
+the sign-off command nor ``make -C tb`` runs it.
diff --git a/tb/tce_tb.sv b/tb/tce_tb.sv
index f9b5bb2..ff2b233 100644
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -39,6 +39,8 @@ module tce_tb;
   localparam logic [11:0] ADDR_COEF = 12'h010;
   localparam logic [11:0] ADDR_APPLY = 12'h040;
   localparam logic [11:0] ADDR_STATUS = 12'h044;
+  localparam logic [11:0] ADDR_FRAME_REUSED = 12'h048;
+  localparam logic [11:0] ADDR_FRAME_SEARCHED = 12'h04C;
   localparam logic [11:0] ADDR_UNMAPPED = 12'h0FC;
   localparam logic [31:0] ID_VALUE = 32'h5443_4501;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0007;
@@ -183,6 +185,7 @@ module tce_tb;
   logic [255:0] pix_mem [MAX_BLOCKS];
   logic [127:0] hist_mem [MAX_RECORDS];
   logic [255:0] exp_mem [MAX_BEATS];
+  logic [63:0]  stats_mem [MAX_FRAMES];
 
   int frame_count;
   int block_total;
@@ -202,6 +205,20 @@ module tce_tb;
     return int'(frame_mem[f][39:20]);
   endfunction
 
+  // A repeated frame sends its blocks and records 1 + repeats times, with
+  // pix_tlast and hist_tlast on the last copy only.
+  function automatic int frame_copies(input int f);
+    return int'(frame_mem[f][225:205]) + 1;
+  endfunction
+
+  function automatic int frame_sent_blocks(input int f);
+    return frame_blocks(f) * frame_copies(f);
+  endfunction
+
+  function automatic int frame_sent_records(input int f);
+    return frame_records(f) * frame_copies(f);
+  endfunction
+
   function automatic bit frame_program(input int f);
     return frame_mem[f][43];
   endfunction
@@ -292,6 +309,7 @@ module tce_tb;
   bit     hold_egress = 0;
   int     program_count = 0;
   bit     programmed_in_reset = 0;
+  longint core_release_apb_cycle = 0;
 
   // Pixel source
   int  pix_frame = 0;
@@ -327,7 +345,7 @@ module tce_tb;
   int     egress_frame = 0;
   int     egress_received = 0;
   int     tag_to_beat [int];
-  bit     beat_seen [MAX_BEATS];
+  int     beat_count [MAX_BEATS];
   longint beat_cycle [MAX_BEATS];
   longint beat_valid_cycle [MAX_BEATS];
   longint block_cycle [MAX_BLOCKS];
@@ -337,6 +355,21 @@ module tce_tb;
   longint emitted_since_reset = 0;
   int     held_most = 0;
 
+  // Frame statistics that the registers must hold: the pair of the last frame
+  // to close, or zero after a core reset
+  logic [63:0] stats_held = '0;
+  int          stats_held_frame = -1;
+  realtime     stats_close_time = -1.0;
+  bit          stats_read_frame [MAX_FRAMES];
+  int          stats_guard_frame = -1;
+  bit          egress_manual = 0;
+  int          stats_checks = 0;
+  int          stats_pairs_repeated = 0;
+  int          stats_refused_writes = 0;
+  int          stats_writes_with_error = 0;
+  int          stats_release_reads = 0;
+  int          stats_release_refused = 0;
+
   // Timing of the sources
   function automatic int pix_gap_draw();
     int r;
@@ -416,7 +449,7 @@ module tce_tb;
     if (pix_transfer) begin
       lead_release = source_cycle + LEAD_DELAY;
       pix_next++;
-      if (pix_next >= frame_blocks(pix_frame)) begin
+      if (pix_next >= frame_sent_blocks(pix_frame)) begin
         pix_active = 0;
         pix_finished_frame = pix_frame;
       end
@@ -453,10 +486,10 @@ module tce_tb;
       end
       if (!pix_tvalid || pix_transfer) begin
         if (pix_active && pix_gap == 0) begin
-          b = first_block[pix_frame] + pix_next;
+          b = first_block[pix_frame] + pix_next % frame_blocks(pix_frame);
           pix_tdata <= pix_mem[b][191:0];
           pix_tuser <= pix_mem[b][211:192];
-          pix_tlast <= pix_mem[b][212];
+          pix_tlast <= pix_next + 1 == frame_sent_blocks(pix_frame);
           pix_tvalid <= 1'b1;
           pix_block_index <= b;
           pix_gap = pix_gap_draw();
@@ -471,7 +504,7 @@ module tce_tb;
         hist_open = 1;
         hist_gap = hist_start_draw();
       end
-      if (hist_open && hist_next >= frame_records(hist_frame) && hist_frame + 1 < frame_count) begin
+      if (hist_open && hist_next >= frame_sent_records(hist_frame) && hist_frame + 1 < frame_count) begin
         hist_frame++;
         hist_next = 0;
         if (!hist_may_run_ahead(hist_frame)) begin
@@ -480,11 +513,11 @@ module tce_tb;
         end
       end
       if (!hist_tvalid || hist_transfer) begin
-        if (hist_open && hist_frame < frame_count && hist_next < frame_records(hist_frame)
+        if (hist_open && hist_frame < frame_count && hist_next < frame_sent_records(hist_frame)
             && hist_gap == 0 && hist_lead_allows()) begin
-          r = first_record[hist_frame] + hist_next;
+          r = first_record[hist_frame] + hist_next % frame_records(hist_frame);
           hist_tdata <= hist_mem[r][63:0];
-          hist_tlast <= hist_mem[r][64];
+          hist_tlast <= hist_next + 1 == frame_sent_records(hist_frame);
           hist_tvalid <= 1'b1;
           hist_gap = hist_gap_draw();
         end else begin
@@ -525,10 +558,22 @@ module tce_tb;
       end else begin
         ready_level = 1;
       end
-      enc_tready <= ready_level && !hold_egress;
+      if (!egress_manual) enc_tready <= ready_level && !hold_egress && !close_held();
     end
   end
 
+  function automatic void stats_frame_closed(input int f);
+    stats_held = stats_mem[f];
+    stats_held_frame = f;
+    stats_close_time = $realtime;
+  endfunction
+
+  // The last two beats of the guarded frame, which may close it
+  function automatic bit close_held();
+    if (egress_frame != stats_guard_frame || egress_frame >= frame_count || frame_aborted(egress_frame)) return 0;
+    return frame_beats[egress_frame] * frame_copies(egress_frame) - egress_received <= 2;
+  endfunction
+
   // Scoreboard helpers
   function automatic int beat_frame(input int i);
     return int'(exp_mem[i][233:214]);
@@ -568,11 +613,11 @@ module tce_tb;
       return;
     end
     i = tag_to_beat[int'(tag)];
-    if (beat_seen[i]) begin
+    if (beat_count[i] >= frame_copies(egress_frame)) begin
       report_error($sformatf("frame %0d: second beat with tag %h", egress_frame, tag));
       return;
     end
-    beat_seen[i] = 1;
+    beat_count[i]++;
     beat_cycle[i] = cycle;
     beat_valid_cycle[i] = first_valid;
     beats_checked++;
@@ -584,11 +629,14 @@ module tce_tb;
     if (data[191:128] !== exp_mem[i][191:128])
       report_error($sformatf("frame %0d tag %h: record %h, expected %h", egress_frame, tag,
                              data[191:128], exp_mem[i][191:128]));
-    expect_last = egress_received == frame_blocks(egress_frame);
+    expect_last = egress_received == frame_sent_blocks(egress_frame);
     if (last !== expect_last)
       report_error($sformatf("frame %0d tag %h: enc_tlast %b on beat %0d of %0d", egress_frame, tag,
-                             last, egress_received, frame_blocks(egress_frame)));
-    if (egress_received == frame_beats[egress_frame]) close_egress_frame();
+                             last, egress_received, frame_sent_blocks(egress_frame)));
+    if (egress_received == frame_beats[egress_frame] * frame_copies(egress_frame)) begin
+      if (!frame_aborted(egress_frame)) stats_frame_closed(egress_frame);
+      close_egress_frame();
+    end
   endtask
 
   // Monitor of the core clock domain
@@ -763,6 +811,7 @@ module tce_tb;
 
   // APB master
   int apb_accesses = 0;
+  int apb_last_waits = 0;
 
   function automatic int apb_gap_draw();
     int r;
@@ -813,6 +862,7 @@ module tce_tb;
     @(negedge apb_pclk);
     apb_drive(1'b0, 1'b0, 1'b0, address, 32'h0);
     apb_accesses++;
+    apb_last_waits = waits;
     if ($isunknown(error) || (!write && $isunknown(rdata)))
       report_error($sformatf("APB %s of %h ended with unknown bits: prdata %h pslverr %b",
                              write ? "write" : "read", address, rdata, error));
@@ -936,6 +986,8 @@ module tce_tb;
   task automatic core_reset_hold(input int next, input bit in_copy = 0);
     stage = $sformatf("core reset before frame %0d", next);
     core_resets++;
+    stats_held = '0;
+    stats_held_frame = -1;
     repeat (4) @(posedge clk);
     while (egress_frame < next && egress_frame < frame_count) close_egress_frame();
     hist_frame = next;
@@ -947,6 +999,7 @@ module tce_tb;
     repeat (4) @(posedge apb_pclk);
     if (is_test("reset_core")) begin
       apb_expect(ADDR_STATUS, 32'h0, 1, "STATUS during core reset");
+      stats_in_core_reset();
       apb_write(ADDR_STATUS, 32'h3, 1);
       if (!in_copy) check_registers("registers during core reset");
       if (!in_copy && next < frame_count && frame_program(next)) begin
@@ -959,6 +1012,7 @@ module tce_tb;
     @(posedge clk);
     #(between_edges(clk_period_ns));
     rst_n = 1'b1;
+    core_release_apb_cycle = apb_cycle;
     active = registers;
     active_known = 1;
     watchdog_kick = 1;
@@ -966,6 +1020,7 @@ module tce_tb;
     // The copy at release refuses settings writes while it runs, so wait
     // for it unless the next frame is to be offered at once.
     if (!programmed_in_reset) begin
+      if (is_test("reset_core")) stats_at_release();
       repeat (8) @(posedge apb_pclk);
       poll_apply();
     end
@@ -1045,18 +1100,29 @@ module tce_tb;
     check_registers("registers after a core reset in a copy");
   endtask
 
-  // With during_access the reset falls in the enable phase of a read, while
-  // apb_pready is high. With at_once it falls before the next edge.
-  task automatic apb_reset_pulse(input bit during_access, input bit at_once = 0);
+  // With during_access the reset falls in the enable phase of a read of
+  // read_address: of CTRL while apb_pready is high, of a register behind the
+  // STATUS handshake while the handshake runs. With at_once it falls before
+  // the next edge.
+  int apb_resets_in_handshake = 0;
+
+  task automatic apb_reset_pulse(input bit during_access, input bit at_once = 0,
+                                 input logic [11:0] read_address = ADDR_CTRL);
     if (at_once) begin
       #(between_edges(APB_HALF_NS));
     end else if (during_access) begin
       @(negedge apb_pclk);
-      apb_drive(1'b1, 1'b0, 1'b0, ADDR_CTRL, 32'h0);
+      apb_drive(1'b1, 1'b0, 1'b0, read_address, 32'h0);
       @(posedge apb_pclk);
       @(negedge apb_pclk);
-      apb_drive(1'b1, 1'b1, 1'b0, ADDR_CTRL, 32'h0);
+      apb_drive(1'b1, 1'b1, 1'b0, read_address, 32'h0);
       #(between_edges(APB_HALF_NS));
+      if (read_address != ADDR_CTRL) begin
+        if (apb_pready !== 1'b0)
+          report_error($sformatf("apb_pready %b in the first enable cycle of a read of %h", apb_pready, read_address));
+        apb_resets_in_handshake++;
+        $display("%t APB reset in the enable phase of a read of %h, apb_pready low", $realtime, read_address);
+      end
     end else begin
       @(posedge apb_pclk);
       #(between_edges(2.0 * APB_HALF_NS));
@@ -1125,7 +1191,10 @@ module tce_tb;
   // An APB reset in mid-frame, while an apply waits for the frame to drain.
   // The reset drops the apply, so the core keeps the frame's settings. Egress
   // is held meanwhile, so the frame cannot drain before the reset.
+  int apb_traffic_resets = 0;
+
   task automatic apb_reset_in_traffic(input int f);
+    logic [11:0] cut_read [3] = '{ADDR_CTRL, ADDR_FRAME_REUSED, ADDR_FRAME_SEARCHED};
     int half;
     stage = $sformatf("APB reset in frame %0d", f);
     half = frame_blocks(f) / 2;
@@ -1134,7 +1203,8 @@ module tce_tb;
     write_settings(settings_apart(active));
     apb_write(ADDR_APPLY, 32'h1, 0);
     apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY while the frame is open");
-    apb_reset_pulse(1);
+    apb_reset_pulse(1, 0, cut_read[apb_traffic_resets % 3]);
+    apb_traffic_resets++;
     hold_egress = 0;
     apb_expect(ADDR_ID, ID_VALUE, 0, "ID in the first cycle after APB reset", 1);
     check_registers("registers after APB reset");
@@ -1156,6 +1226,11 @@ module tce_tb;
     bits[0] = settings.history && frame_records(f) < frame_blocks(f);
     bits[1] = settings.history && frame_records(f) > frame_blocks(f);
     status_expected |= bits;
+    if (status_expected != 2'b00) begin
+      stats_write_refused();
+      stats_writes_with_error++;
+      check_stats($sformatf("statistics after refused writes behind frame %0d", f));
+    end
     apb_expect(ADDR_STATUS, {30'b0, status_expected}, 0, $sformatf("STATUS after frame %0d", f));
     apb_write(ADDR_STATUS, 32'h3, 0);
     apb_expect(ADDR_STATUS, 32'h0, 0, "STATUS after write 1 to clear");
@@ -1172,6 +1247,363 @@ module tce_tb;
     hold_egress = 0;
   endtask
 
+  // Frame statistics
+  localparam int STATS_READ_LIMIT = 4;
+
+  function automatic string stats_source();
+    if (stats_held_frame < 0) return "cleared by a core reset";
+    return $sformatf("pair of frame %0d", stats_held_frame);
+  endfunction
+
+  // Software takes the two registers as one frame's pair only when their frame
+  // numbers agree, and reads both again otherwise.
+  task automatic read_stats_pair(output logic [31:0] reused, output logic [31:0] searched);
+    int reads;
+    reads = 0;
+    do begin
+      apb_read(ADDR_FRAME_REUSED, reused, 0);
+      apb_read(ADDR_FRAME_SEARCHED, searched, 0);
+      reads++;
+      if (reused[31:24] !== searched[31:24]) begin
+        stats_pairs_repeated++;
+        $display("%t frame numbers %h and %h differ, the pair is read again", $realtime, reused[31:24],
+                 searched[31:24]);
+      end
+    end while (reused[31:24] !== searched[31:24] && reads < STATS_READ_LIMIT);
+    if (reused[31:24] !== searched[31:24])
+      report_error($sformatf("frame numbers of FRAME_REUSED %h and FRAME_SEARCHED %h still differ after %0d reads",
+                             reused, searched, reads));
+  endtask
+
+  task automatic check_stats(input string what);
+    logic [31:0] reused;
+    logic [31:0] searched;
+    read_stats_pair(reused, searched);
+    if (reused !== stats_held[31:0] || searched !== stats_held[63:32])
+      report_error($sformatf("%s: FRAME_REUSED %h FRAME_SEARCHED %h, expected %h %h, the %s", what, reused,
+                             searched, stats_held[31:0], stats_held[63:32], stats_source()));
+    else if (stats_held_frame >= 0)
+      stats_read_frame[stats_held_frame] = 1;
+    if (stats_held[20:0] == 21'h1F_FFFF || stats_held[52:32] == 21'h1F_FFFF)
+      $display("%t %s: FRAME_REUSED %h FRAME_SEARCHED %h, a count at all ones", $realtime, what, reused, searched);
+    stats_checks++;
+    watchdog_kick = 1;
+  endtask
+
+  // The pair of frame f, read once f has drained. The guard holds back the
+  // last beats of the frame after it, so that no frame closes meanwhile, and
+  // the read waits until the APB side sees the core out of reset.
+  task automatic check_stats_after(input int f, input string what);
+    int held;
+    drain(f);
+    held = stats_held_frame;
+    stats_guard_frame = f + 1;
+    @(posedge clk);
+    #(0.1 * clk_period_ns);
+    if (stats_held_frame != held)
+      report_error($sformatf("%s: frame %0d closed before the pair of frame %0d was read", what, stats_held_frame, f));
+    while (apb_cycle < core_release_apb_cycle + 4) @(posedge apb_pclk);
+    check_stats(what);
+    stats_guard_frame = -1;
+  endtask
+
+  // Writes of all ones end at once with pslverr and change nothing, so a
+  // pending STATUS bit must survive them.
+  task automatic stats_write_refused();
+    apb_write(ADDR_FRAME_REUSED, 32'hFFFF_FFFF, 1);
+    if (apb_last_waits != 0) report_error($sformatf("write to FRAME_REUSED took %0d wait states", apb_last_waits));
+    apb_write(ADDR_FRAME_SEARCHED, 32'hFFFF_FFFF, 1);
+    if (apb_last_waits != 0) report_error($sformatf("write to FRAME_SEARCHED took %0d wait states", apb_last_waits));
+    stats_refused_writes += 2;
+  endtask
+
+  // Reads in a core reset end with pslverr. Right after the release the APB
+  // side may not yet see the core out of reset: either answer then reads 0.
+  task automatic stats_in_core_reset();
+    apb_expect(ADDR_FRAME_REUSED, 32'h0, 1, "FRAME_REUSED during core reset");
+    apb_expect(ADDR_FRAME_SEARCHED, 32'h0, 1, "FRAME_SEARCHED during core reset");
+  endtask
+
+  task automatic stats_at_release();
+    logic [31:0] data;
+    logic error;
+    apb_access(1'b0, ADDR_FRAME_SEARCHED, 32'h0, data, error, 0);
+    stats_release_reads++;
+    if (error === 1'b1) stats_release_refused++;
+    if (data !== 32'h0)
+      report_error($sformatf("FRAME_SEARCHED right after a core reset reads %h with pslverr %b", data, error));
+    $display("%t FRAME_SEARCHED read right after a core reset: %h, pslverr %b", $realtime, data, error);
+  endtask
+
+  // Close tests of the hist_tlast run. The last beats of the frame wait under
+  // enc_tready low, then leave one by one until one is left. That beat is
+  // released at a chosen clk edge against a read whose request reaches the
+  // core at a known phase. The close offset steps one clk edge from frame to
+  // frame, for STATUS and for both statistics registers in turn.
+  localparam int AIM_KINDS = 3;
+  localparam int AIM_OFFSETS = 7;
+  localparam int AIM_FIRST_OFFSET = -2;
+  localparam longint AIM_PHASE_LOW_PS = 150;
+  localparam longint AIM_PHASE_HIGH_PS = 500;
+
+  int aim_attempts = 0;
+  int aim_result [AIM_KINDS][AIM_OFFSETS];
+  int aim_frame [AIM_KINDS][AIM_OFFSETS];
+  int closes_between_reads = 0;
+  int drain_reads = 0;
+
+  function automatic longint to_ps(input realtime t);
+    return longint'(t * 1000.0);
+  endfunction
+
+  function automatic longint clk_period_ps();
+    return to_ps(clk_high_ns) + to_ps(clk_low_ns);
+  endfunction
+
+  // First rising clk edge after t
+  function automatic longint clk_edge_after(input longint t);
+    longint last;
+    longint period;
+    last = to_ps(clk_edge_time);
+    period = clk_period_ps();
+    return last + ((t - last) / period + 1) * period;
+  endfunction
+
+  function automatic string aim_outcome(input int outcome);
+    if (outcome == 1) return "still open";
+    if (outcome == 2) return "closed";
+    return "unknown";
+  endfunction
+
+  function automatic string aim_name(input int kind);
+    if (kind == 0) return "STATUS";
+    if (kind == 1) return "FRAME_REUSED";
+    return "FRAME_SEARCHED";
+  endfunction
+
+  function automatic logic [11:0] aim_address(input int kind);
+    if (kind == 0) return ADDR_STATUS;
+    if (kind == 1) return ADDR_FRAME_REUSED;
+    return ADDR_FRAME_SEARCHED;
+  endfunction
+
+  function automatic int frame_left(input int f);
+    return frame_beats[f] * frame_copies(f) - (egress_frame == f ? egress_received : 0);
+  endfunction
+
+  task automatic release_beat();
+    do @(negedge clk); while (enc_tvalid !== 1'b1);
+    enc_tready = 1'b1;
+    @(posedge clk);
+    #(0.25 * clk_period_ns);
+    enc_tready = 1'b0;
+  endtask
+
+  task automatic stats_close_test(input int f);
+    logic [31:0] data;
+    logic [31:0] other;
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic error;
+    int kind;
+    int slot;
+    int offset;
+    int outcome;
+    longint start;
+    longint request;
+    longint sample_edge;
+    longint release_edge;
+    longint period;
+    longint quarter;
+
+    // Last beats held
+    stage = $sformatf("close tests of frame %0d", f);
+    egress_manual = 1;
+    #(0.25 * clk_period_ns);
+    enc_tready = 1'b0;
+    if (egress_frame != f || frame_left(f) < 1)
+      report_error($sformatf("frame %0d drained before its last beats could be held", f));
+
+    apb_read(ADDR_STATUS, data, 0);
+    if (data[8] !== 1'b1)
+      report_error($sformatf("STATUS with the last beats of frame %0d waiting reads %h, expected bit 8 set", f, data));
+    check_stats($sformatf("statistics with the last beats of frame %0d waiting", f));
+    drain_reads++;
+
+    // All but the last beat out
+    while (frame_left(f) > 1) release_beat();
+    do @(negedge clk); while (enc_tvalid !== 1'b1);
+
+    // The read starts at a falling apb_pclk edge. Its request leaves two
+    // rising edges later, and the first clk edge after that is the reference.
+    kind = aim_attempts % AIM_KINDS;
+    slot = (aim_attempts / AIM_KINDS) % AIM_OFFSETS;
+    offset = AIM_FIRST_OFFSET + slot;
+    period = clk_period_ps();
+    quarter = period / 4;
+    do begin
+      @(negedge apb_pclk);
+      start = to_ps($realtime);
+      request = start + to_ps(3.0 * APB_HALF_NS);
+      sample_edge = clk_edge_after(request);
+    end while (sample_edge - request < AIM_PHASE_LOW_PS || sample_edge - request > AIM_PHASE_HIGH_PS);
+    release_edge = sample_edge + offset * period;
+    old_word = kind == 2 ? stats_held[63:32] : stats_held[31:0];
+    new_word = kind == 2 ? stats_mem[f][63:32] : stats_mem[f][31:0];
+    fork
+      apb_access(1'b0, aim_address(kind), 32'h0, data, error, 1);
+      begin
+        #(real'(release_edge - quarter - start) / 1000.0);
+        enc_tready = 1'b1;
+        #(real'(2 * quarter) / 1000.0);
+        enc_tready = 1'b0;
+      end
+    join
+    watchdog_kick = 1;
+    if (egress_frame == f || to_ps(stats_close_time) != release_edge)
+      report_error($sformatf("frame %0d: the last beat left at %0d ps, not at the aimed edge %0d ps (egress on frame %0d)",
+                             f, to_ps(stats_close_time), release_edge, egress_frame));
+
+    // Outcome: 1 when the read saw the frame still open, 2 when closed
+    outcome = 0;
+    if (error !== 1'b0) begin
+      report_error($sformatf("aimed %s read ended with pslverr %b", aim_name(kind), error));
+    end else if (kind == 0) begin
+      if ((data & 32'hFFFF_FEFC) !== 32'h0) report_error($sformatf("aimed STATUS read %h", data));
+      outcome = data[8] === 1'b1 ? 1 : 2;
+    end else if (data === old_word) begin
+      outcome = 1;
+    end else if (data === new_word) begin
+      outcome = 2;
+    end else begin
+      report_error($sformatf("aimed %s read %h, neither the pair before the close (%h) nor after it (%h)",
+                             aim_name(kind), data, old_word, new_word));
+    end
+    $display("%t frame %0d: close at clk edge %0d from the reference, %s read %h, the frame %s", $realtime, f,
+             offset, aim_name(kind), data, aim_outcome(outcome));
+    if (outcome != 0 && aim_result[kind][slot] == 0) begin
+      aim_result[kind][slot] = outcome;
+      aim_frame[kind][slot] = f;
+    end else if (outcome != 0 && aim_result[kind][slot] != outcome) begin
+      report_error($sformatf("aimed %s read at offset %0d gave another outcome than in frame %0d", aim_name(kind),
+                             offset, aim_frame[kind][slot]));
+    end
+    aim_attempts++;
+
+    // The rest of the pair, with the frame closed by now
+    if (kind != 0) begin
+      apb_read(aim_address(3 - kind), other, 0);
+      if (other[31:24] !== data[31:24]) begin
+        closes_between_reads++;
+        $display("%t frame %0d closed between the two reads of a pair: frame numbers %h and %h", $realtime, f,
+                 data[31:24], other[31:24]);
+        check_stats($sformatf("pair read again after frame %0d closed between its reads", f));
+      end else if ((kind == 1 ? {other, data} : {data, other}) !== stats_held) begin
+        report_error($sformatf("frame %0d: pair %h %h, expected %h, the %s", f, kind == 1 ? data : other,
+                               kind == 1 ? other : data, stats_held, stats_source()));
+      end else begin
+        stats_read_frame[f] = 1;
+      end
+    end else begin
+      check_stats($sformatf("statistics after frame %0d closed", f));
+    end
+    egress_manual = 0;
+  endtask
+
+  // The aimed reads of each register must see the frame open from some offset
+  // on and closed before it. At the first offset where STATUS bit 8 reads 1,
+  // the handshake samples the core in the edge where bit 8 falls.
+  task automatic report_aimed_reads();
+    int first_open [AIM_KINDS];
+    bit complete;
+    for (int kind = 0; kind < AIM_KINDS; kind++) begin
+      first_open[kind] = -1;
+      complete = 1;
+      for (int slot = 0; slot < AIM_OFFSETS; slot++) begin
+        if (aim_result[kind][slot] == 0) complete = 0;
+        if (aim_result[kind][slot] == 1 && first_open[kind] < 0) first_open[kind] = slot;
+        if (aim_result[kind][slot] == 2 && first_open[kind] >= 0)
+          report_error($sformatf("aimed %s reads: closed at offset %0d after open at offset %0d", aim_name(kind),
+                                 AIM_FIRST_OFFSET + slot, AIM_FIRST_OFFSET + first_open[kind]));
+      end
+      if (!complete)
+        report_error($sformatf("aimed %s reads: not every offset was tried (%0d attempts)", aim_name(kind),
+                               aim_attempts));
+      else if (first_open[kind] <= 0)
+        report_error($sformatf("aimed %s reads: no offset read the frame closed and then open", aim_name(kind)));
+      else
+        $display("aimed %s reads: frame closed up to offset %0d, open from offset %0d (frames %0d and %0d)",
+                 aim_name(kind), AIM_FIRST_OFFSET + first_open[kind] - 1, AIM_FIRST_OFFSET + first_open[kind],
+                 aim_frame[kind][first_open[kind] - 1], aim_frame[kind][first_open[kind]]);
+    end
+    if (first_open[0] > 0) begin
+      $display("closing cycle hit: at offset %0d the STATUS handshake samples the core in the edge where bit 8 falls",
+               AIM_FIRST_OFFSET + first_open[0]);
+      for (int kind = 1; kind < AIM_KINDS; kind++)
+        $display("closing cycle hit: %s read at offset %0d in frame %0d saw the frame %s",
+                 aim_name(kind), AIM_FIRST_OFFSET + first_open[0], aim_frame[kind][first_open[0]],
+                 aim_outcome(aim_result[kind][first_open[0]]));
+    end
+    $display("%0d frames closed between the two reads of a pair, %0d reads with the last beats waiting",
+             closes_between_reads, drain_reads);
+    if (closes_between_reads == 0) report_error("no frame closed between the two reads of a pair");
+  endtask
+
+  // Every frame that closed must have had its pair read while it was held
+  task automatic report_stats();
+    int closed;
+    int read;
+    int all_reused;
+    int all_searched;
+    int reuse_off;
+    int after_reset;
+    int no_history;
+    int reused;
+    closed = 0;
+    read = 0;
+    all_reused = 0;
+    all_searched = 0;
+    reuse_off = 0;
+    after_reset = 0;
+    no_history = 0;
+    for (int f = 0; f < frame_count; f++) begin
+      if (frame_aborted(f)) continue;
+      closed++;
+      if (!stats_read_frame[f]) begin
+        report_error($sformatf("frame %0d: its pair was never read", f));
+        continue;
+      end
+      read++;
+      reused = 0;
+      for (int i = first_beat[f]; i < first_beat[f] + frame_beats[f]; i++) reused += int'(beat_reused(i));
+      if (reused == frame_beats[f]) all_reused++;
+      if (reused == 0) all_searched++;
+      if (!frame_settings(f).reuse) reuse_off++;
+      if (f == 0 || frame_core_reset(f) || frame_aborted(f - 1)) after_reset++;
+      if (!frame_settings(f).history) no_history++;
+    end
+    $display("frame statistics: %0d of %0d closed frames read (%0d all reused, %0d all searched, %0d with reuse off, %0d first after a core reset, %0d without history), %0d checks, %0d pairs read again",
+             read, closed, all_reused, all_searched, reuse_off, after_reset, no_history, stats_checks,
+             stats_pairs_repeated);
+    if (stats_refused_writes > 0)
+      $display("%0d refused writes to the statistics, %0d of them with a STATUS error bit pending",
+               stats_refused_writes, 2 * stats_writes_with_error);
+    if (is_test("hist_tlast")) begin
+      report_aimed_reads();
+      if (stats_writes_with_error == 0) report_error("no refused write to the statistics with a STATUS bit pending");
+    end
+    if (is_test("apply") && stats_refused_writes == 0) report_error("no refused write to the statistics");
+    if (is_test("reset_core")) begin
+      $display("%0d reads right after a core reset release, %0d ended with pslverr", stats_release_reads,
+               stats_release_refused);
+      if (stats_release_refused == 0) report_error("no read fell before the APB side saw the core out of reset");
+    end
+    if (is_test("reset_apb")) begin
+      $display("%0d APB resets in the handshake of a statistics read", apb_resets_in_handshake);
+      if (apb_resets_in_handshake == 0) report_error("no APB reset fell in a statistics read");
+    end
+  endtask
+
   // Frames
   task automatic prepare_frame(input int f);
     bit after_abort;
@@ -1185,6 +1617,8 @@ module tce_tb;
       else if (random_timing && pick(STREAM_SEQUENCE, 0, 1) == 1) drain(f - 1);
     end
     if (is_test("hist_tlast")) check_status(f - 1);
+    if (f > 0 && !after_abort && frame_core_reset(f))
+      check_stats_after(f - 1, $sformatf("statistics before the core reset of frame %0d", f));
 
     if (frame_apb_reset(f)) begin
       if (is_test("reset_apb") && frame_program(f)) begin
@@ -1233,6 +1667,8 @@ module tce_tb;
 
   task automatic run_frame(input int f);
     int accepted;
+    if (frame_aborted(f)) check_stats_after(f - 1, $sformatf("statistics before frame %0d", f));
+    stats_guard_frame = f;
     stage = $sformatf("frame %0d", f);
     pix_start_delay = random_timing ? pick(STREAM_SEQUENCE, 0, 120) : 0;
     pix_start_frame = f;
@@ -1264,8 +1700,10 @@ module tce_tb;
 
     if (is_test("reset_apb") && frame_apb_reset(f) && !frame_program(f) && f > 0) apb_reset_in_traffic(f);
     if (is_test("hist_tlast")) check_frame_open(f);
+    check_stats_after(f - 1, $sformatf("statistics in frame %0d", f));
     stage = $sformatf("pixels of frame %0d", f);
     wait (pix_finished_frame == f);
+    if (is_test("hist_tlast")) stats_close_test(f);
   endtask
 
   // Vector loading
@@ -1292,11 +1730,16 @@ module tce_tb;
     if (block_total > 0) $readmemh({folder, "pix.hex"}, pix_mem, 0, block_total - 1);
     if (record_total > 0) $readmemh({folder, "hist.hex"}, hist_mem, 0, record_total - 1);
     if (beat_total > 0) $readmemh({folder, "exp.hex"}, exp_mem, 0, beat_total - 1);
+    $readmemh({folder, "stats.hex"}, stats_mem, 0, frame_count - 1);
 
     blocks = 0;
     records = 0;
     for (f = 0; f < frame_count; f++) begin
       if ($isunknown(frame_mem[f])) finish_failed($sformatf("frame word %0d is missing", f));
+      if ($isunknown(stats_mem[f])) finish_failed($sformatf("statistics of frame %0d are missing", f));
+      if (frame_copies(f) > 1 && (frame_aborted(f) || longint'(frame_blocks(f)) * frame_copies(f) >= 64'h4000_0000))
+        finish_failed($sformatf("frame %0d: %0d copies of %0d blocks", f, frame_copies(f), frame_blocks(f)));
+      stats_read_frame[f] = 0;
       first_block[f] = blocks;
       first_record[f] = records;
       for (int b = blocks; b < blocks + frame_blocks(f) && b < MAX_BLOCKS; b++) block_frame[b] = f;
@@ -1333,7 +1776,7 @@ module tce_tb;
                                 frame_blocks(f), frame_beats[f]));
     end
     for (int b = 0; b < block_total; b++) block_cycle[b] = -1;
-    for (int i = 0; i < beat_total; i++) beat_seen[i] = 0;
+    for (int i = 0; i < beat_total; i++) beat_count[i] = 0;
     $display("case %s: %0d frames, %0d blocks, %0d records, %0d expected beats", case_name, frame_count,
              block_total, record_total, beat_total);
   endtask
@@ -1487,6 +1930,7 @@ module tce_tb;
       rst_n = 1'b1;
     end
     power_on_done = 1;
+    core_release_apb_cycle = apb_cycle;
     queue_reads_start = fakeregfile_128x64_counts::reads;
 
     // reset values
@@ -1511,6 +1955,8 @@ module tce_tb;
       end
       write_settings(reset_settings());
       check_registers("settings restored");
+      stats_write_refused();
+      check_stats("statistics after refused writes");
     end
 
     for (int f = 0; f < frame_count; f++) begin
@@ -1521,11 +1967,12 @@ module tce_tb;
     // last frame out
     drain(frame_count - 1);
     if (is_test("hist_tlast")) check_status(frame_count - 1);
+    check_stats_after(frame_count - 1, "statistics after the last frame");
     stage = "quiet after the last frame";
     repeat (200) @(posedge clk);
     if (egress_frame < frame_count)
       report_error($sformatf("frame %0d is still open at the end", egress_frame));
-    if (!frame_aborted(frame_count - 1) && (hist_frame != frame_count - 1 || hist_next < frame_records(hist_frame)))
+    if (!frame_aborted(frame_count - 1) && (hist_frame != frame_count - 1 || hist_next < frame_sent_records(hist_frame)))
       report_error($sformatf("history stream stopped at record %0d of frame %0d", hist_next, hist_frame));
 
     $display("%0d beats checked (%0d reused), %0d core resets, %0d APB resets, %0d APB accesses",
@@ -1539,6 +1986,7 @@ module tce_tb;
     if (is_test("reset_core") && resets_with_ready == 0)
       report_error("no core reset fell in a cycle with pix_tready high");
     check_queue_reads();
+    report_stats();
     if (is_test("workload")) report_figures();
     $display("simulated %0d core cycles", cycle);
     if (error_count > 0) finish_failed($sformatf("%0d errors", error_count));
