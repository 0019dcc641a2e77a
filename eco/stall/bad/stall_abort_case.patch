Bad input of the stall flag self-checks: no record is held back in the aborted frames, so none stalls before its abort.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1747,7 +1747,7 @@
   function automatic bit stall_wanted(input int f);
     if (!is_test("reset_core") || frame_records(f) == 0) return 0;
     if (replaying) return 1;
-    if (frame_aborted(f)) return frame_abort(f) >= 16;
+    if (frame_aborted(f)) return 0;
     return f + 1 == frame_count || frame_core_reset(f + 1);
   endfunction
 
