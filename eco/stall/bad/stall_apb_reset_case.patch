Bad input of the stall flag self-checks: the APB resets in mid-traffic wait for the frame's last pixel, so egress is held too late to stall any frame.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1285,7 +1285,7 @@
     int half;
     stage = $sformatf("APB reset in frame %0d", f);
     half = frame_blocks(f) / 2;
-    wait (pix_frame == f && !pix_start_request && (pix_next >= half || pix_finished_frame == f));
+    wait (pix_frame == f && !pix_start_request && pix_finished_frame == f);
     hold_egress = 1;
     write_settings(settings_apart(active));
     apb_write(ADDR_APPLY, 32'h1, 0);
