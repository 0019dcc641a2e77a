Bad input of the stall flag checks: the open frame's flag is cleared only when a frame closes, and a wait before a frame's first beat, such as the settings copy between frames, sets it.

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
--- a/rtl/tce_stall_flag.sv
+++ b/rtl/tce_stall_flag.sv
@@ -18,7 +18,7 @@
       stall_open <= 1'b0;
       stall_held <= 1'b0;
     end else begin
-      stall_open <= frame_open & (stall_open | late_wait);
+      stall_open <= ~last_sent & (stall_open | late_wait);
       if (last_sent) begin
         stall_held <= stall_open;
       end
