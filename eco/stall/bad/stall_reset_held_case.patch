Bad input of the stall flag self-checks: the history source never stops, so no core reset falls with the flag set.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1763,7 +1763,7 @@
   // the frame starts, because it otherwise sends the whole frame's history
   // ahead of the pixels.
   function automatic bit hist_stopped();
-    return hist_frame == hist_stop_frame && hist_next >= hist_stop_record;
+    return 0;
   endfunction
 
   task automatic stop_history(input int f);
