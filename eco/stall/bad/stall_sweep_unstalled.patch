Bad input of the stall flag self-checks: no record is held back when the frame is offered again, so the sweep reads find no stalled frame.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -2042,7 +2042,6 @@
         if (phase >= slot_phases(slot)) continue;
         if (!first) begin
           replaying = 1;
-          stop_history(replay);
           for (int i = first_beat[replay]; i < first_beat[replay] + frame_beats[replay]; i++) beat_count[i] = 0;
           egress_frame = replay;
           open_egress_frame();
