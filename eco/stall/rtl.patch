diff --git a/design.json b/design.json
index 2c7b4bf..7a772f2 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/tce_sram_2p.sv",
     "rtl/tce_frame_reg.sv",
     "rtl/tce_frame_stats.sv",
+    "rtl/tce_stall_flag.sv",
     "rtl/tce_regs.sv",
     "rtl/tce_ingress.sv",
     "rtl/tce_hist.sv",
diff --git a/rtl/tce.sv b/rtl/tce.sv
index 2c72452..fe76d95 100644
--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -107,6 +107,10 @@ module tce
   logic [20:0] held_searched;
   logic [7:0]  frame_number;
 
+  // Ingress stall flag
+  logic late_wait;
+  logic stall_held;
+
   tce_reset_sync u_core_reset (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -151,7 +155,8 @@ module tce
     .history_present (history_present),
     .reuse_enable    (reuse_enable),
     .copy_start      (copy_start),
-    .frame_open      (frame_open)
+    .frame_open      (frame_open),
+    .late_wait       (late_wait)
   );
 
   tce_csc u_csc (
@@ -271,6 +276,15 @@ module tce
     .frame_number (frame_number)
   );
 
+  tce_stall_flag u_stall (
+    .clk        (clk),
+    .rst_sync_n (rst_sync_n),
+    .late_wait  (late_wait),
+    .frame_open (frame_open),
+    .last_sent  (last_sent),
+    .stall_held (stall_held)
+  );
+
   tce_regs u_regs (
     .apb_pclk       (apb_pclk),
     .apb_rst_sync_n (apb_rst_sync_n),
@@ -300,7 +314,8 @@ module tce
     .frame_open     (frame_open),
     .held_reused    (held_reused),
     .held_searched  (held_searched),
-    .frame_number   (frame_number)
+    .frame_number   (frame_number),
+    .stall_held     (stall_held)
   );
 
   tce_frame_reg u_frame (
diff --git a/rtl/tce_ingress.sv b/rtl/tce_ingress.sv
index 3109f23..0540725 100644
--- a/rtl/tce_ingress.sv
+++ b/rtl/tce_ingress.sv
@@ -42,7 +42,8 @@ module tce_ingress
   input  logic                 history_present,
   input  logic                 reuse_enable,
   output logic                 copy_start,
-  output logic                 frame_open
+  output logic                 frame_open,
+  output logic                 late_wait
 );
 
   logic       ready_q;
@@ -136,6 +137,11 @@ module tce_ingress
     end
   end
 
+  // Late wait: a beat waits at least ACCEPT_SPACING cycles after the frame's previous accepted
+  // beat, between the frame's first beat and its last. The designed spacing, the frame barrier
+  // and a settings copy between frames never raise it.
+  assign late_wait = pix_tvalid & ~pix_tready & (gap == 3'd0) & frame_open & ~frame_closing;
+
   // Settings copy
   // A copy runs at reset release, and between frames whenever an apply is pending.
   assign copy_start = rst_sync_n & ~copy_busy & ~accept
diff --git a/rtl/tce_regs.sv b/rtl/tce_regs.sv
index 602b60c..b9be997 100644
--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -38,7 +38,8 @@ module tce_regs
   input  logic                frame_open,
   input  logic [20:0]         held_reused,
   input  logic [20:0]         held_searched,
-  input  logic [7:0]          frame_number
+  input  logic [7:0]          frame_number,
+  input  logic                stall_held
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5443_4501;
@@ -83,7 +84,7 @@ module tce_regs
   logic                  status_ack;
   logic                  history_early;
   logic                  history_late;
-  logic [52:0]           status_data;
+  logic [53:0]           status_data;
 
   // Synchronized levels
   logic                  request_seen;
@@ -216,7 +217,7 @@ module tce_regs
       status_word = {status_data[52:45], 3'd0, status_data[23:3]};
     end
     if (access_word == WORD_FRAME_SEARCHED) begin
-      status_word = {status_data[52:45], 3'd0, status_data[44:24]};
+      status_word = {status_data[52:45], 2'd0, status_data[53], status_data[44:24]};
     end
   end
 
@@ -410,7 +411,7 @@ module tce_regs
 
   always_ff @(posedge clk) begin
     if (status_respond) begin
-      status_data <= {frame_number, held_searched, held_reused, frame_open, history_late, history_early};
+      status_data <= {stall_held, frame_number, held_searched, held_reused, frame_open, history_late, history_early};
     end
   end
 
diff --git a/rtl/tce_stall_flag.sv b/rtl/tce_stall_flag.sv
new file mode 100644
index 0000000..cbd97dc
--- /dev/null
+++ b/rtl/tce_stall_flag.sv
@@ -0,0 +1,28 @@
+// Ingress stall flag. The open frame's flag is held clear while no frame is open, so it is clear
+// when a frame opens, and is set by a late wait at ingress. When the frame's last block has left
+// on egress, at the same edge at which frame_open falls, it moves to the closed frame's flag,
+// which is read with that frame's counts.
+module tce_stall_flag (
+  input  logic clk,
+  input  logic rst_sync_n,
+  input  logic late_wait,
+  input  logic frame_open,
+  input  logic last_sent,
+  output logic stall_held
+);
+
+  logic stall_open;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      stall_open <= 1'b0;
+      stall_held <= 1'b0;
+    end else begin
+      stall_open <= frame_open & (stall_open | late_wait);
+      if (last_sent) begin
+        stall_held <= stall_open;
+      end
+    end
+  end
+
+endmodule
