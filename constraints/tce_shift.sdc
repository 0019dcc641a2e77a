# Chalcedony-TCE, scan shift mode. Times in ps, capacitance in fF.

# Clocks
create_clock -name clk -period 5000.0 [get_ports clk]
create_clock -name apb_pclk -period 5000.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# Shift: the tester holds scan_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift: the tester holds scan_en high, so every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tce_interface.sdc]

# Scan ports
# Chain 15 carries the apb_pclk flops and chains 0 to 14 the clk flops, so no chain crosses domains.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max 2000.0 [concat $scan_core_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_side -min 0.0 [concat $scan_core_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_side -max 2000.0 $scan_core_out
set_output_delay {*}$core_side -min 0.0 $scan_core_out
set_input_delay {*}$apb_side -max 2000.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -max 2000.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_side -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$apb_side -max 2000.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[15]}]

# Crossings and asynchronous resets
source [file join [file dirname [info script]] tce_crossings.sdc]
# scan_mode takes each reset past its synchronizer to every register that it clears. The tester
# gives these paths the scan budget.
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]

