diff --git a/design.json b/design.json
index 02595b6..2c7b4bf 100644
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/tce_sram_1p.sv",
     "rtl/tce_sram_2p.sv",
     "rtl/tce_frame_reg.sv",
+    "rtl/tce_frame_stats.sv",
     "rtl/tce_regs.sv",
     "rtl/tce_ingress.sv",
     "rtl/tce_hist.sv",
diff --git a/rtl/tce.sv b/rtl/tce.sv
index d541871..2c72452 100644
--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -102,6 +102,11 @@ module tce
   logic search_release;
   logic last_sent;
 
+  // Frame statistics
+  logic [20:0] held_reused;
+  logic [20:0] held_searched;
+  logic [7:0]  frame_number;
+
   tce_reset_sync u_core_reset (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -255,6 +260,17 @@ module tce
     .last_sent     (last_sent)
   );
 
+  tce_frame_stats u_stats (
+    .clk          (clk),
+    .rst_sync_n   (rst_sync_n),
+    .dec_valid    (dec_valid),
+    .dec_pass     (dec_pass),
+    .last_sent    (last_sent),
+    .held_reused  (held_reused),
+    .held_searched(held_searched),
+    .frame_number (frame_number)
+  );
+
   tce_regs u_regs (
     .apb_pclk       (apb_pclk),
     .apb_rst_sync_n (apb_rst_sync_n),
@@ -281,7 +297,10 @@ module tce
     .coef           (coef),
     .hist_short_set (hist_short_set),
     .hist_long_set  (hist_long_set),
-    .frame_open     (frame_open)
+    .frame_open     (frame_open),
+    .held_reused    (held_reused),
+    .held_searched  (held_searched),
+    .frame_number   (frame_number)
   );
 
   tce_frame_reg u_frame (
diff --git a/rtl/tce_frame_stats.sv b/rtl/tce_frame_stats.sv
new file mode 100644
index 0000000..6aebd42
--- /dev/null
+++ b/rtl/tce_frame_stats.sv
@@ -0,0 +1,63 @@
+// Frame statistics. Each block's reuse decision is registered once here and counted as reused or
+// searched. When the frame's last block has left on egress, at the same edge at which frame_open
+// falls, the running pair moves to the held pair, the frame number steps and the running pair
+// clears. Both counts saturate at all ones.
+module tce_frame_stats (
+  input  logic        clk,
+  input  logic        rst_sync_n,
+  input  logic        dec_valid,
+  input  logic        dec_pass,
+  input  logic        last_sent,
+  output logic [20:0] held_reused,
+  output logic [20:0] held_searched,
+  output logic [7:0]  frame_number
+);
+
+  // Registered copy of the decision
+  logic decision_valid;
+  logic decision_pass;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      decision_valid <= 1'b0;
+      decision_pass <= 1'b0;
+    end else begin
+      decision_valid <= dec_valid;
+      decision_pass <= dec_pass;
+    end
+  end
+
+  // Running pair
+  logic [20:0] running_reused;
+  logic [20:0] running_searched;
+  logic [20:0] reused_next;
+  logic [20:0] searched_next;
+  logic        count_reused;
+  logic        count_searched;
+
+  assign count_reused = decision_valid & decision_pass & ~(&running_reused);
+  assign count_searched = decision_valid & ~decision_pass & ~(&running_searched);
+  assign reused_next = running_reused + 21'(count_reused);
+  assign searched_next = running_searched + 21'(count_searched);
+
+  // A decision in the closing cycle still counts for the closing frame.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      running_reused <= '0;
+      running_searched <= '0;
+      held_reused <= '0;
+      held_searched <= '0;
+      frame_number <= '0;
+    end else if (last_sent) begin
+      running_reused <= '0;
+      running_searched <= '0;
+      held_reused <= reused_next;
+      held_searched <= searched_next;
+      frame_number <= frame_number + 8'd1;
+    end else begin
+      running_reused <= reused_next;
+      running_searched <= searched_next;
+    end
+  end
+
+endmodule
diff --git a/rtl/tce_regs.sv b/rtl/tce_regs.sv
index 7358b43..602b60c 100644
--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -3,7 +3,7 @@
 // for a copy with copy_req, the APB side answers by loading the snapshot and raising
 // copy_grant, and the core loads its active settings from the snapshot, so a copy is
 // never torn by a write or by either reset. STATUS lives on clk and is read or cleared
-// through a second four-phase handshake.
+// through a second four-phase handshake, as are the frame statistics, which are read only.
 module tce_regs
   import tce_pkg::*;
 (
@@ -35,7 +35,10 @@ module tce_regs
   output logic [COEFS_W-1:0]  coef,
   input  logic                hist_short_set,
   input  logic                hist_long_set,
-  input  logic                frame_open
+  input  logic                frame_open,
+  input  logic [20:0]         held_reused,
+  input  logic [20:0]         held_searched,
+  input  logic [7:0]          frame_number
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5443_4501;
@@ -51,6 +54,8 @@ module tce_regs
   localparam logic [9:0] WORD_COEF_LAST = 10'h00C;
   localparam logic [9:0] WORD_APPLY = 10'h010;
   localparam logic [9:0] WORD_STATUS = 10'h011;
+  localparam logic [9:0] WORD_FRAME_REUSED = 10'h012;
+  localparam logic [9:0] WORD_FRAME_SEARCHED = 10'h013;
 
   // APB side registers
   logic [2:0]            ctrl_apb;
@@ -78,7 +83,7 @@ module tce_regs
   logic                  status_ack;
   logic                  history_early;
   logic                  history_late;
-  logic [2:0]            status_data;
+  logic [52:0]           status_data;
 
   // Synchronized levels
   logic                  request_seen;
@@ -139,6 +144,8 @@ module tce_regs
   logic       is_coef;
   logic       is_apply;
   logic       is_status;
+  logic       is_frame_stat;
+  logic       is_handshake;
   logic [3:0] coef_index;
   logic       is_known;
   logic [31:0] read_value;
@@ -150,9 +157,13 @@ module tce_regs
   assign is_coef = word >= WORD_COEF_FIRST && word <= WORD_COEF_LAST;
   assign is_apply = word == WORD_APPLY;
   assign is_status = word == WORD_STATUS;
-  assign is_known = is_id | is_ctrl | is_threshold | is_coef | is_apply | is_status;
+  assign is_frame_stat = word == WORD_FRAME_REUSED || word == WORD_FRAME_SEARCHED;
+  assign is_known = is_id | is_ctrl | is_threshold | is_coef | is_apply | is_status | is_frame_stat;
   assign coef_index = 4'(word - WORD_COEF_FIRST);
 
+  // A write to a statistics register ends at once, so it never clears a STATUS bit.
+  assign is_handshake = is_status | (is_frame_stat & ~apb_pwrite);
+
   always_comb begin
     read_value = '0;
     if (is_id) begin
@@ -196,6 +207,19 @@ module tce_regs
   assign apb_pready = response_ready & apb_rst_sync_n;
   assign apb_pslverr = response_ready & (response_error | lock_error);
 
+  // Handshake answer, picked by the accessed word
+  logic [31:0] status_word;
+
+  always_comb begin
+    status_word = {23'd0, status_data[2], 6'd0, status_data[1:0]};
+    if (access_word == WORD_FRAME_REUSED) begin
+      status_word = {status_data[52:45], 3'd0, status_data[23:3]};
+    end
+    if (access_word == WORD_FRAME_SEARCHED) begin
+      status_word = {status_data[52:45], 3'd0, status_data[44:24]};
+    end
+  end
+
   // Transfers
   always_ff @(posedge apb_pclk) begin
     if (!apb_rst_sync_n) begin
@@ -219,9 +243,9 @@ module tce_regs
         access_word <= word;
         access_write <= apb_pwrite;
         read_data <= read_value;
-        if (!is_status) begin
+        if (!is_handshake) begin
           response_ready <= 1'b1;
-          response_error <= ~is_known | (apb_pwrite & is_id);
+          response_error <= ~is_known | (apb_pwrite & (is_id | is_frame_stat));
         end else if (!core_running) begin
           response_ready <= 1'b1;
           response_error <= 1'b1;
@@ -245,7 +269,7 @@ module tce_regs
           status_req <= 1'b0;
           response_ready <= 1'b1;
           response_error <= 1'b0;
-          read_data <= {23'd0, status_data[2], 6'd0, status_data[1:0]};
+          read_data <= status_word;
         end
       end
     end
@@ -386,7 +410,7 @@ module tce_regs
 
   always_ff @(posedge clk) begin
     if (status_respond) begin
-      status_data <= {frame_open, history_late, history_early};
+      status_data <= {frame_number, held_searched, held_reused, frame_open, history_late, history_early};
     end
   end
 
