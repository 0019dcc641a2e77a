# Chalcedony-TCE, functional mode. Times in ps, capacitance in fF.

# Clocks
create_clock -name clk -period 673.4 [get_ports clk]
create_clock -name apb_pclk -period 5000.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test controls
# Functional use: the SoC holds scan_mode low, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Functional use: the SoC holds scan_en low, so every scan flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tce_interface.sdc]

# Scan ports outside test
# scan_in reaches only SI pins, which the scan_en case above deselects. Their setup arcs have no
# when condition, so the path is cut here.
set_false_path -from [get_ports scan_in*]
# scan_out is observed by the tester in shift mode only and is left open in functional use.
set_false_path -to [get_ports scan_out*]

# Crossings and asynchronous resets
source [file join [file dirname [info script]] tce_crossings.sdc]

