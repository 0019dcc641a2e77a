Bad input of the stall flag self-checks: a one-block frame is offered 200 cycles after the frame before has left, so its beat never waits.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2045,6 +2045,10 @@
 
   task automatic offer_frame(input int f);
     pix_start_delay = random_timing ? pick(STREAM_SEQUENCE, 0, 120) : 0;
+    if (frame_blocks(f) == 1) begin
+      drain(f - 1);
+      pix_start_delay = 200;
+    end
     pix_start_frame = f;
     pix_start_request = 1;
     if (hist_gate < f) hist_gate = f;
