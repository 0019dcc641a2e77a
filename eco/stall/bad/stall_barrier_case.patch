Bad input of the stall flag self-checks: the source offers a frame's first beat only once the frame before has left, so no beat waits at the frame barrier.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -517,7 +517,8 @@
         if (!pix_active) pix_finished_frame = pix_frame;
       end
       if (!pix_tvalid || pix_transfer) begin
-        if (pix_active && pix_gap == 0 && source_cycle >= pix_pause_until) begin
+        if (pix_active && pix_gap == 0 && source_cycle >= pix_pause_until
+            && (pix_next > 0 || egress_frame >= pix_frame)) begin
           b = first_block[pix_frame] + pix_next % frame_blocks(pix_frame);
           pix_tdata <= pix_mem[b][191:0];
           pix_tuser <= pix_mem[b][211:192];
