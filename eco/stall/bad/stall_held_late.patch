Bad input of the stall flag checks: the closed frame's flag moves one clk edge after its counts and frame number.

--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -12,14 +12,17 @@
 );
 
   logic stall_open;
+  logic last_sent_q;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       stall_open <= 1'b0;
       stall_held <= 1'b0;
+      last_sent_q <= 1'b0;
     end else begin
       stall_open <= frame_open & (stall_open | late_wait);
-      if (last_sent) begin
+      last_sent_q <= last_sent;
+      if (last_sent_q) begin
         stall_held <= stall_open;
       end
     end
