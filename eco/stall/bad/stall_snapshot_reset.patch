Bad input of the stall flag checks (DR-28): the flag bit of the answer to a statistics read is cleared by a core reset, the rest of the answer is not.

--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -410,7 +410,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (status_respond) begin
+    if (!rst_sync_n) begin
+      status_data[53] <= 1'b0;
+    end else if (status_respond) begin
       status_data <= {stall_held, frame_number, held_searched, held_reused, frame_open, history_late, history_early};
     end
   end
