Bad input of the stall flag self-checks: in apply a frame is offered only after its settings copy, so no beat waits for a copy between frames.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1035,7 +1035,6 @@
     apb_write(ADDR_APPLY, 32'h1, 0);
     apply_early[f] = egress_frame < f;
     if (refuse_checks) begin
-      offer_frame(f);
       apb_expect(ADDR_APPLY, 32'h1, 0, "APPLY while the frame before is open");
       for (int i = 0; i < 11; i++)
         apb_write(register_address(i), ~register_value(s, i) & register_mask(i), 1);
