# Clock-domain crossings and asynchronous resets of the 1.485 GHz grade, shared by both modes. Times in ps.

# One core period of this grade bounds each crossing
set core_period 673.4

# Synchronizer first stages, by the clock that samples them
set core_sync_first [get_pins {*u_grant_sync.first_stage*/D *u_pending_sync.first_stage*/D *u_status_req_sync.first_stage*/D}]
set apb_sync_first [get_pins {*u_request_sync.first_stage*/D *u_armed_sync.first_stage*/D *u_status_ack_sync.first_stage*/D}]

# Held data, and the levels that qualify it
# The settings snapshot and the STATUS clear bits are written on apb_pclk and read on clk, the STATUS
# bits the other way. Each stands still from before its request is sent until after the other side
# has seen it through two synchronizer stages, so one core period bounds the path with room.
set apb_held [get_cells {*u_regs.snapshot[*]* *u_regs.status_clear[*]*}]
set core_held [get_cells {*u_regs.status_data[*]*}]

# APB into the core
# Levels into two-flop synchronizers on clk: one core period bounds their skew against the held data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_sync_first
# No hold check on these levels: the clocks have no fixed phase.
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_first
# Held settings and clear bits into core registers, loaded two cycles after the synchronized grant or request.
set_max_delay $core_period -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# No hold check on held data: it does not change while the core loads it.
set_false_path -hold -from $apb_held -to [get_clocks clk]

# Core into APB
# Levels into two-flop synchronizers on apb_pclk: one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_first
# No hold check on these levels: the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to $apb_sync_first
# Held STATUS bits into the APB read register, loaded two cycles after the synchronized acknowledge.
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks apb_pclk]
# No hold check on held data: it does not change while the APB side loads it.
set_false_path -hold -from $core_held -to [get_clocks apb_pclk]

# Asynchronous resets
set reset_first [get_pins {u_core_reset.first_stage*/D u_apb_reset.first_stage*/D *u_core_running_sync.first_stage*/D}]
# rst_n and apb_presetn assert and release at any time. They meet only the first stages of their own
# synchronizers and, for rst_n, of the APB side's view of the core reset, and one core period bounds
# them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to $reset_first
# No hold check on the resets: they have no timing against either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
