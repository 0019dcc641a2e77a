Surviving mutant of the stall flag: late_wait no longer needs frame_open, so a beat that waits between frames raises it too.

--- a/rtl/tce_ingress.sv
+++ b/rtl/tce_ingress.sv
@@ -140,7 +140,7 @@
   // Late wait: a beat waits at least ACCEPT_SPACING cycles after the frame's previous accepted
   // beat, between the frame's first beat and its last. The designed spacing, the frame barrier
   // and a settings copy between frames never raise it.
-  assign late_wait = pix_tvalid & ~pix_tready & (gap == 3'd0) & frame_open & ~frame_closing;
+  assign late_wait = pix_tvalid & ~pix_tready & (gap == 3'd0) & ~frame_closing;
 
   // Settings copy
   // A copy runs at reset release, and between frames whenever an apply is pending.
