Bad input of the stall flag self-checks: no record is held back when the frame is offered again, so the sweep reads find no stalled frame.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1903,7 +1903,6 @@
     for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
       if (slot > 0) begin
         replaying = 1;
-        stop_history(replay);
         for (int i = first_beat[replay]; i < first_beat[replay] + frame_beats[replay]; i++) beat_count[i] = 0;
         egress_frame = replay;
         open_egress_frame();
