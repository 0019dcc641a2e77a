Bad input of the stall flag checks: the open frame's flag is cleared only when a frame closes, so a late wait in a frame that a core reset aborts carries into the frame after the reset.

--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -14,11 +14,10 @@
   logic stall_open;
 
   always_ff @(posedge clk) begin
+    stall_open <= ~last_sent & (stall_open | late_wait);
     if (!rst_sync_n) begin
-      stall_open <= 1'b0;
       stall_held <= 1'b0;
     end else begin
-      stall_open <= frame_open & (stall_open | late_wait);
       if (last_sent) begin
         stall_held <= stall_open;
       end
