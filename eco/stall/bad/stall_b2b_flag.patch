Bad input of the stall flag self-checks: back-pressure starts only once the second frame has sent its pixels, so the reads back to back after it find no stalled frame.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -560,7 +560,7 @@
 
       // egress ready
       if (is_test("backpressure")) begin
-        if (pix_finished_frame < 0) begin
+        if (pix_finished_frame < 1) begin
           ready_level = 1;
         end else if (backpressure_low) begin
           backpressure_count++;
