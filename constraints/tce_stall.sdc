# Stall flag snapshot of release 1.3, a spare flop on clk that drives the net stall_snapshot. Times in ps.

# The snapshot is STATUS data like status_data: it loads as the acknowledge rises and holds until the
# next request, and the APB side takes it on the synchronized acknowledge, two cycles later.
set stall_snapshot [get_cells -of_objects [get_pins -of_objects [get_nets stall_snapshot] -filter "direction==output"]]
set_max_delay 673.4 -ignore_clock_latency -from $stall_snapshot -to [get_clocks apb_pclk]
# No hold check on held data: it does not change while the APB side loads it.
set_false_path -hold -from $stall_snapshot -to [get_clocks apb_pclk]
