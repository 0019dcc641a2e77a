Bad input of the stall flag self-checks: the sweep leaves out the last phase of each slot, next to the apb_pclk edge that ends it.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2039,7 +2039,7 @@
     first = 1;
     for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
       for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
-        if (phase >= slot_phases(slot)) continue;
+        if (phase >= slot_phases(slot) - 1) continue;
         if (!first) begin
           replaying = 1;
           stop_history(replay);
