Mutant that is not equivalent, the bad input of the proof: a beat that waits at the frame barrier, after the frame's last beat was taken, counts as a late wait.

--- a/rtl/tce_ingress.sv
+++ b/rtl/tce_ingress.sv
@@ -140,7 +140,7 @@
   // Late wait: a beat waits at least ACCEPT_SPACING cycles after the frame's previous accepted
   // beat, between the frame's first beat and its last. The designed spacing, the frame barrier
   // and a settings copy between frames never raise it.
-  assign late_wait = pix_tvalid & ~pix_tready & (gap == 3'd0) & frame_open & ~frame_closing;
+  assign late_wait = pix_tvalid & ~pix_tready & (gap == 3'd0) & frame_open;
 
   // Settings copy
   // A copy runs at reset release, and between frames whenever an apply is pending.
