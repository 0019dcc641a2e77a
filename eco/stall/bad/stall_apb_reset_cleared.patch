Bad input of the stall flag checks: an APB reset clears the flag as well.

--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -278,7 +278,7 @@
 
   tce_stall_flag u_stall (
     .clk        (clk),
-    .rst_sync_n (rst_sync_n),
+    .rst_sync_n (rst_sync_n & apb_rst_sync_n),
     .late_wait  (late_wait),
     .frame_open (frame_open),
     .last_sent  (last_sent),
