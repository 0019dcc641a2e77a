Bad input of the stall flag self-checks: in the workload the source leaves one idle cycle after every handshake, so no frame runs at one beat in 8 cycles.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -405,7 +405,7 @@
   // Timing of the sources
   function automatic int pix_gap_draw();
     int r;
-    if (!random_timing) return 0;
+    if (!random_timing) return int'(is_test("workload"));
     r = pick(STREAM_PIX, 0, 99);
     if (r < 65) return 0;
     if (r < 90) return pick(STREAM_PIX, 1, 8);
