Bad input of the stall flag self-checks: each core reset of the sweep falls six apb_pclk cycles later, after its read has ended.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1989,6 +1989,7 @@
     if (phase == 0) fall = slot_start + APB_EDGE_GAP_PS;
     else if (phase == relation_edges[relation][slot]) fall = slot_start + apb_period_ps() - APB_EDGE_GAP_PS;
     else fall = clk_edge_after(slot_start) + phase * period - period / 2;
+    fall += to_ps(12.0 * APB_HALF_NS);
     fork
       apb_access(1'b0, ADDR_FRAME_SEARCHED, 32'h0, data, error, 1);
       begin
