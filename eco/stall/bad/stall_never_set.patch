Bad input of the stall flag checks: no late wait ever sets the open frame's flag.

--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -18,7 +18,7 @@
       stall_open <= 1'b0;
       stall_held <= 1'b0;
     end else begin
-      stall_open <= frame_open & (stall_open | late_wait);
+      stall_open <= frame_open & stall_open;
       if (last_sent) begin
         stall_held <= stall_open;
       end
