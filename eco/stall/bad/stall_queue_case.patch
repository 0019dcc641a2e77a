Bad input of the stall flag self-checks: back-pressure starts with the first frame, so no frame meets a full queue with egress open.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -560,9 +560,7 @@
 
       // egress ready
       if (is_test("backpressure")) begin
-        if (pix_finished_frame < 0) begin
-          ready_level = 1;
-        end else if (backpressure_low) begin
+        if (backpressure_low) begin
           backpressure_count++;
           stalled = pix_tvalid && !pix_transfer && pix_next > 0;
           backpressure_stalled = stalled ? backpressure_stalled + 1 : 0;
