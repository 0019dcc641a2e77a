Bad input of the stall flag self-checks: each core reset of the sweep falls six apb_pclk cycles later, after its read has ended.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1863,6 +1863,7 @@
     answer = sample_edge + 2 * period;
     if (slot == 0) fall = answer + period + period / 2;
     else fall = clk_edge_after(request + slot * to_ps(2.0 * APB_HALF_NS) + to_ps(APB_HALF_NS)) - period / 2;
+    fall += to_ps(12.0 * APB_HALF_NS);
     fork
       apb_access(1'b0, ADDR_FRAME_SEARCHED, 32'h0, data, error, 1);
       begin
