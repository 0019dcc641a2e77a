# Release 1.3's layout timed at the grade's period: the grade's functional constraints and the
# stall flag snapshot of release 1.3, for the timing survey only. Times in ps.
source [file join [file dirname [info script]] tce_fast_func.sdc]

# The snapshot is held STATUS data like status_data, so it takes the same bound of one grade core
# period. Without it the timer sets the clk edge 2.2 ps before an apb_pclk edge and fails the path
# by about 400 ps.
set stall_snapshot [get_cells -of_objects [get_pins -of_objects [get_nets stall_snapshot] -filter "direction==output"]]
set_max_delay 612.2 -ignore_clock_latency -from $stall_snapshot -to [get_clocks apb_pclk]
# No hold check on held data: it does not change while the APB side loads it.
set_false_path -hold -from $stall_snapshot -to [get_clocks apb_pclk]
