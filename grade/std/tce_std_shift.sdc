# Chalcedony-TCE 1.485 GHz grade, scan shift mode. Times in ps, capacitance in fF.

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

# The views' copies of the constraints lie in one folder, so the release's files are looked for
# beside this one first.
set release_constraints [file dirname [info script]]
if {![file exists [file join $release_constraints tce_interface.sdc]]} {
    set release_constraints [file join $release_constraints .. .. constraints]
}
source [file join $release_constraints tce_interface.sdc]

# Scan ports
source [file join $release_constraints tce_scan.sdc]
set_input_delay {*}$core_side -max 2000.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_side -max 2000.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_side -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# Crossings and asynchronous resets
source [file join [file dirname [info script]] tce_std_crossings.sdc]
# scan_mode takes each reset past its synchronizer to every register that it clears. The tester
# gives these paths the scan budget.
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# It also takes apb_presetn straight through to apb_pready, whose APB output budget of 2 ns counts
# inside the bound. That path gets the scan budget beside the port's own.
set_max_delay 4000.0 -ignore_clock_latency -from [get_ports apb_presetn] -to [get_ports apb_pready]
