Surviving mutant of the stall flag: the open frame's flag has no reset and follows frame_open alone.

--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -14,11 +14,10 @@
   logic stall_open;
 
   always_ff @(posedge clk) begin
+    stall_open <= frame_open & (stall_open | late_wait);
     if (!rst_sync_n) begin
-      stall_open <= 1'b0;
       stall_held <= 1'b0;
     end else begin
-      stall_open <= frame_open & (stall_open | late_wait);
       if (last_sent) begin
         stall_held <= stall_open;
       end
