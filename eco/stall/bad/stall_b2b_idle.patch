Bad input of the stall flag self-checks: the reads after FRAME_SEARCHED start one cycle late, so they are not back to back.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1821,7 +1821,7 @@
     value[4] = stats_held[31:0];
     apb_expect(ADDR_FRAME_SEARCHED, stats_held[63:32], 0, what);
     for (int i = 0; i < 5; i++) begin
-      apb_expect(address[i], value[i], 0, what, 1);
+      apb_expect(address[i], value[i], 0, what);
       if (apb_last_idle != 0)
         report_error($sformatf("%s: read of %h after %0d idle cycles", what, address[i], apb_last_idle));
       apb_expect(ADDR_FRAME_SEARCHED, stats_held[63:32], 0, what, 1);
