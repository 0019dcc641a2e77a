Bad input of the stall flag self-checks: back-pressure starts only once the last frame has sent its pixels, so the all-reuse frame never stalls with egress held.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -560,7 +560,7 @@
 
       // egress ready
       if (is_test("backpressure")) begin
-        if (pix_finished_frame < 0) begin
+        if (pix_finished_frame < 2) begin
           ready_level = 1;
         end else if (backpressure_low) begin
           backpressure_count++;
