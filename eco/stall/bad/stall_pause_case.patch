Bad input of the stall flag self-checks: the pixel source does not pause in reuse_onoff, so its beat waits for the record that the history source holds back.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1792,7 +1792,6 @@
     hist_stop_frame = f;
     hist_stop_record = hist_next + 1;
     wait (pix_next + 1 >= hist_stop_record || pix_finished_frame == f);
-    pix_pause_until = source_cycle + PAUSE_CYCLES;
     while (idle_blocked[f] < PAUSE_BLOCKED_CYCLES && source_cycle < pix_pause_until - 100) @(posedge clk);
     hist_stop_frame = -1;
     paused = 1;
