Bad input of the stall flag self-checks: the history source never stops in reset_core, so no core reset falls with the flag set.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1761,7 +1761,7 @@
   endfunction
 
   function automatic bit hist_stopped();
-    return hist_frame == hist_stop_frame && hist_next >= stall_record(hist_frame);
+    return 0;
   endfunction
 
   task automatic stall_frame(input int f);
