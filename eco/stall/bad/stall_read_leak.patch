Bad input of the stall flag checks (DR-26): a read that ends at once keeps bit 21 of the answer before it.

--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -243,7 +243,7 @@
         access_taken <= 1'b1;
         access_word <= word;
         access_write <= apb_pwrite;
-        read_data <= read_value;
+        read_data <= read_value | (read_data & 32'h0020_0000);
         if (!is_handshake) begin
           response_ready <= 1'b1;
           response_error <= ~is_known | (apb_pwrite & (is_id | is_frame_stat));
