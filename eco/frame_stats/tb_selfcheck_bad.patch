diff --git a/tb/Makefile b/tb/Makefile
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -11,6 +11,10 @@
 BENCH := tb/tce_tb.sv
 SOURCES := $(addprefix $(ROOT)/,$(RTL)) $(MODELS) $(ROOT)/$(BENCH)
 
+# Assertions on internal signals, bound into the RTL. The sign-off command
+# takes the bench alone, so its netlist runs go without them.
+SOURCES += $(ROOT)/tb/tce_frame_stats_check.sv
+
 # Runs and their plusargs
 RUNS := workload reset_core reset_apb codec_switch reuse_onoff backpressure \
         hist_timing hist_tlast apply random_1 random_2 ties
@@ -54,8 +58,8 @@
 	$(call run_all,$(BUILD)/verilator/tce_tb,$(BUILD)/saturation-logs)
 
 # Bad inputs of the queue read and settings checks. Each patch of tests/cases goes
-# into a copy of the RTL under build/tests, and its run must end in BENCH FAIL with
-# an error that matches the pattern given.
+# into a copy of the RTL and the bench under build/tests, and its run must end in
+# BENCH FAIL with an error that matches the pattern given.
 BAD := $(ROOT)/build/tests
 BAD_CASES := queue_read_done queue_extra_read settings_apply_kept settings_request_lost \
              settings_release_skipped stats_searched_word stats_number_missing stats_close_at_accept \
@@ -95,12 +99,32 @@
 BAD_RUN_stats_count_wrap := stats_saturation
 BAD_ERROR_stats_count_wrap := statistics in frame 2: .*expected 021fffff
 
+# Bad inputs of the bench's own frame statistics checks, most of them patches of the bench
+BAD_CASES += stats_drain_early stats_release_late stats_aim_closed stats_status_cleared \
+             stats_release_read_late stats_reset_in_ctrl stats_decision_late
+BAD_RUN_stats_drain_early := workload
+BAD_ERROR_stats_drain_early := frame [0-9]* closed before the pair of frame
+BAD_RUN_stats_release_late := hist_tlast
+BAD_ERROR_stats_release_late := not at the aimed edge
+BAD_RUN_stats_aim_closed := hist_tlast
+BAD_ERROR_stats_aim_closed := no frame closed between the two reads of a pair
+BAD_RUN_stats_status_cleared := hist_tlast
+BAD_ERROR_stats_status_cleared := no refused write to the statistics with a STATUS bit pending
+BAD_RUN_stats_release_read_late := reset_core
+BAD_ERROR_stats_release_read_late := no read fell before the APB side saw the core out of reset
+BAD_RUN_stats_reset_in_ctrl := reset_apb
+BAD_ERROR_stats_reset_in_ctrl := no APB reset fell in a statistics read
+BAD_RUN_stats_decision_late := workload
+BAD_ERROR_stats_decision_late := decision registered in the closing cycle
+
 bad:
 	@set -e; $(foreach name,$(BAD_CASES), \
-	    rm -rf $(BAD)/$(name) && mkdir -p $(BAD)/$(name) && cp -r $(ROOT)/rtl $(BAD)/$(name)/; \
+	    rm -rf $(BAD)/$(name) && mkdir -p $(BAD)/$(name)/tb && cp -r $(ROOT)/rtl $(BAD)/$(name)/ \
+	      && cp $(ROOT)/$(BENCH) $(BAD)/$(name)/tb/; \
 	    patch -s -d $(BAD)/$(name) -p1 < $(ROOT)/tests/cases/$(name).patch; \
 	    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BUILD_JOBS) --top tce_tb \
-	      --Mdir $(BAD)/$(name)/verilator -o tce_tb $(subst $(ROOT)/rtl/,$(BAD)/$(name)/rtl/,$(SOURCES)) \
+	      --Mdir $(BAD)/$(name)/verilator -o tce_tb \
+	      $(subst $(ROOT)/$(BENCH),$(BAD)/$(name)/$(BENCH),$(subst $(ROOT)/rtl/,$(BAD)/$(name)/rtl/,$(SOURCES))) \
 	      > $(BAD)/$(name)/verilator.log 2>&1 || { tail -n 30 $(BAD)/$(name)/verilator.log; exit 1; }; \
 	    (cd $(ROOT) && $(BAD)/$(name)/verilator/tce_tb $(call plusargs,$(BAD_RUN_$(name))) +period_ns=$(PERIOD_NS) \
 	      > $(BAD)/$(name)/run.log 2>&1) || true; \
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -161,6 +161,16 @@
 pair again, and it must agree with the model. The run fails if this never
 happens.
 
+No decision can be registered in the closing cycle (see the specification,
+Frame statistics), so that case is asserted rather than aimed at.
+``tce_frame_stats_check.sv`` is bound into ``tce_frame_stats`` in every run of
+``make -C tb`` and fails the run if ``decision_valid`` and ``last_sent`` are
+ever high in the same cycle. It also prints the closest decision seen before
+and after a close. Over the twelve runs these are 5 and 16 cycles, the bounds
+that the pipeline gives, reached in ``apply``, ``reset_apb`` and
+``reset_core``. The sign-off command takes ``tce_tb.sv`` alone, so its RTL,
+netlist and mutant runs go without the assertion.
+
 Common checks
 -------------
 
@@ -225,8 +235,11 @@
 ``make -C tb bad`` shows that the checks added for the queue RAM reads, for
 the settings copy and, from release 1.1, for the frame statistics fail on a
 bad input. Each patch below, from ``tests/cases/``, goes into a copy of the RTL
-under ``build/tests/``, and its run must end in ``BENCH FAIL`` with the error
-that the patch aims at.
+and of ``tce_tb.sv`` under ``build/tests/``, and its run must end in ``BENCH
+FAIL`` with the error that the patch aims at. The patches from
+``stats_drain_early`` to ``stats_reset_in_ctrl`` change the bench, not the RTL.
+They show that the frame statistics checks which only ask whether a run reached
+its condition do fail when it does not.
 
 ==============================  ================  ========================================
 Patch                           Run               Error expected
@@ -267,12 +280,34 @@
                                                   leaves the handshake waiting
 ``stats_count_wrap``            stats_saturation  the pair of frame 1, 2^21 + 16 reused
                                                   blocks: the count wraps
+``status_reset_waiting``        reset_apb         the ID read after the APB reset in a
+                                                  STATUS read of frame 2: the reset leaves
+                                                  the handshake waiting
+``stats_drain_early``           workload          a frame closed before its pair was read:
+                                                  the bench takes a frame as drained one
+                                                  edge before its last beat leaves
+``stats_release_late``          hist_tlast        the last beat not at the aimed edge: the
+                                                  ``enc_tready`` pulse starts a quarter
+                                                  period after that edge
+``stats_aim_closed``            hist_tlast        no frame closed between the two reads of
+                                                  a pair: the aimed offsets stop at 0
+``stats_status_cleared``        hist_tlast        no refused write with a STATUS bit
+                                                  pending: STATUS is cleared before the
+                                                  writes
+``stats_release_read_late``     reset_core        no read with ``pslverr`` at a core reset
+                                                  release: the read waits four
+                                                  ``apb_pclk`` cycles
+``stats_reset_in_ctrl``         reset_apb         no APB reset in a statistics read: every
+                                                  reset in mid-frame falls in a CTRL read
+``stats_decision_late``         workload          the closing-cycle assertion (above): the
+                                                  decision reaches ``tce_frame_stats``
+                                                  through five more flops
 ==============================  ================  ========================================
 
 With the bench, RAM model and vectors of commit 0d33214, the first five
-patches pass every run. The release 1.0 bench passes
-``apb_reset_waiting_kept``, because its APB resets all fall in CTRL reads,
-which leave no handshake waiting. The target takes about 15 minutes, four of
+patches pass every run. ``status_reset_waiting`` has the RTL fault of
+``apb_reset_waiting_kept`` and comes from the release 1.0 bench, which catches
+it with an APB reset in a STATUS read. The target takes about 26 minutes, four of
 them in the saturation run.
 
 Scan shift
diff --git a/tb/tce_frame_stats_check.sv b/tb/tce_frame_stats_check.sv
new file mode 100644
--- /dev/null
+++ b/tb/tce_frame_stats_check.sv
@@ -0,0 +1,46 @@
+// Closing-cycle assertion of the frame statistics, bound into tce_frame_stats for the RTL runs
+`timescale 1ns/1ps
+
+module tce_frame_stats_check (
+  input logic clk,
+  input logic rst_sync_n,
+  input logic decision_valid,
+  input logic last_sent
+);
+
+  // Cycles between a registered decision and a close, the closest seen on
+  // either side. The pipeline gives at least 5 before the close of the
+  // decision's own frame and 16 after it for the next frame's first block.
+  int since_decision = -1;
+  int since_close = -1;
+  int closest_before = -1;
+  int closest_after = -1;
+
+  always @(posedge clk) begin
+    if (!rst_sync_n) begin
+      since_decision = -1;
+      since_close = -1;
+    end else begin
+      if (since_decision >= 0) since_decision++;
+      if (since_close >= 0) since_close++;
+
+      if (decision_valid && last_sent)
+        tce_tb.report_error("decision registered in the closing cycle");
+
+      if (last_sent && since_decision > 0 && (closest_before < 0 || since_decision < closest_before)) begin
+        closest_before = since_decision;
+        $display("%t closing cycle: closest decision so far %0d cycles before a close", $realtime, closest_before);
+      end
+      if (decision_valid && since_close > 0 && (closest_after < 0 || since_close < closest_after)) begin
+        closest_after = since_close;
+        $display("%t closing cycle: closest decision so far %0d cycles after a close", $realtime, closest_after);
+      end
+
+      if (decision_valid) since_decision = 0;
+      if (last_sent) since_close = 0;
+    end
+  end
+
+endmodule
+
+bind tce_frame_stats tce_frame_stats_check u_close_check (.*);
diff --git a/tests/cases/stats_aim_closed.patch b/tests/cases/stats_aim_closed.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_aim_closed.patch
@@ -0,0 +1,13 @@
+Bad input of the close tests: the aimed offsets stop at 0, so every aimed read sees the frame already closed and none is followed by a close before the other read of its pair.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -1359,7 +1359,7 @@
+   // core at a known phase. The close offset steps one clk edge from frame to
+   // frame, for STATUS and for both statistics registers in turn.
+   localparam int AIM_KINDS = 3;
+-  localparam int AIM_OFFSETS = 7;
++  localparam int AIM_OFFSETS = 3;
+   localparam int AIM_FIRST_OFFSET = -2;
+   localparam longint AIM_PHASE_LOW_PS = 150;
+   localparam longint AIM_PHASE_HIGH_PS = 500;
diff --git a/tests/cases/stats_decision_late.patch b/tests/cases/stats_decision_late.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_decision_late.patch
@@ -0,0 +1,27 @@
+Bad input of the closing-cycle assertion: the decision reaches the statistics through five more flops, so the last decision of a frame whose last block leaves at once is registered in the closing cycle. It still counts for the closing frame, so only the assertion sees it.
+
+--- a/rtl/tce_frame_stats.sv
++++ b/rtl/tce_frame_stats.sv
+@@ -16,14 +16,20 @@
+   // Registered copy of the decision
+   logic decision_valid;
+   logic decision_pass;
++  logic [4:0] valid_late;
++  logic [4:0] pass_late;
+ 
+   always_ff @(posedge clk) begin
+     if (!rst_sync_n) begin
++      valid_late <= '0;
++      pass_late <= '0;
+       decision_valid <= 1'b0;
+       decision_pass <= 1'b0;
+     end else begin
+-      decision_valid <= dec_valid;
+-      decision_pass <= dec_pass;
++      valid_late <= {valid_late[3:0], dec_valid};
++      pass_late <= {pass_late[3:0], dec_pass};
++      decision_valid <= valid_late[4];
++      decision_pass <= pass_late[4];
+     end
+   end
+ 
diff --git a/tests/cases/stats_drain_early.patch b/tests/cases/stats_drain_early.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_drain_early.patch
@@ -0,0 +1,14 @@
+Bad input of the frame statistics checks: the bench takes a frame as drained once its last beat is offered with enc_tready high, one edge before the beat leaves, so the pair it then reads is the one before.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -977,7 +977,8 @@
+   task automatic drain(input int f);
+     if (f < 0 || frame_aborted(f)) return;
+     stage = $sformatf("drain of frame %0d", f);
+-    wait (egress_frame > f);
++    while (egress_frame <= f && !(egress_frame == f && frame_left(f) == 1 && enc_tvalid === 1'b1 && enc_tready === 1'b1))
++      @(negedge clk);
+   endtask
+ 
+   // The media engine drops its valids at the first edge of a reset and
diff --git a/tests/cases/stats_release_late.patch b/tests/cases/stats_release_late.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_release_late.patch
@@ -0,0 +1,13 @@
+Bad input of the close tests: the enc_tready pulse starts a quarter period after the aimed edge instead of before it, so the last beat leaves at the edge after.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -1471,7 +1471,7 @@
+     fork
+       apb_access(1'b0, aim_address(kind), 32'h0, data, error, 1);
+       begin
+-        #(real'(release_edge - quarter - start) / 1000.0);
++        #(real'(release_edge + quarter - start) / 1000.0);
+         enc_tready = 1'b1;
+         #(real'(2 * quarter) / 1000.0);
+         enc_tready = 1'b0;
diff --git a/tests/cases/stats_release_read_late.patch b/tests/cases/stats_release_read_late.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_release_read_late.patch
@@ -0,0 +1,12 @@
+Bad input of the reset_core run: the read after a core reset release waits four apb_pclk cycles, so the APB side always sees the core out of reset and no read ends with pslverr.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -1345,6 +1345,7 @@
+   task automatic stats_at_release();
+     logic [31:0] data;
+     logic error;
++    repeat (4) @(posedge apb_pclk);
+     apb_access(1'b0, ADDR_FRAME_SEARCHED, 32'h0, data, error, 0);
+     stats_release_reads++;
+     if (error === 1'b1) stats_release_refused++;
diff --git a/tests/cases/stats_reset_in_ctrl.patch b/tests/cases/stats_reset_in_ctrl.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_reset_in_ctrl.patch
@@ -0,0 +1,13 @@
+Bad input of the reset_apb run: every APB reset in mid-frame falls in a CTRL read, so none falls in the handshake of a statistics read.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -1195,7 +1195,7 @@
+   int apb_traffic_resets = 0;
+ 
+   task automatic apb_reset_in_traffic(input int f);
+-    logic [11:0] cut_read [3] = '{ADDR_CTRL, ADDR_FRAME_REUSED, ADDR_FRAME_SEARCHED};
++    logic [11:0] cut_read [3] = '{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL};
+     int half;
+     stage = $sformatf("APB reset in frame %0d", f);
+     half = frame_blocks(f) / 2;
diff --git a/tests/cases/stats_status_cleared.patch b/tests/cases/stats_status_cleared.patch
new file mode 100644
--- /dev/null
+++ b/tests/cases/stats_status_cleared.patch
@@ -0,0 +1,13 @@
+Bad input of the hist_tlast run: STATUS is cleared before the refused writes to the statistics, so none of them meets a pending error bit.
+
+--- a/tb/tce_tb.sv
++++ b/tb/tce_tb.sv
+@@ -1243,6 +1243,8 @@
+     bits[0] = settings.history && frame_records(f) < frame_blocks(f);
+     bits[1] = settings.history && frame_records(f) > frame_blocks(f);
+     status_expected |= bits;
++    apb_write(ADDR_STATUS, 32'h3, 0);
++    status_expected = 2'b00;
+     if (status_expected != 2'b00) begin
+       stats_write_refused();
+       stats_writes_with_error++;
