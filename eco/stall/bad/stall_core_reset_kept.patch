Bad input of the stall flag checks: a core reset leaves the flag of the last frame to close.

--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -16,7 +16,6 @@
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       stall_open <= 1'b0;
-      stall_held <= 1'b0;
     end else begin
       stall_open <= frame_open & (stall_open | late_wait);
       if (last_sent) begin
