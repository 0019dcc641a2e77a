# Chalcedony-TCE 1.485 GHz grade, functional mode. Times in ps, capacitance in fF.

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

# Port drive, load, budgets and variation: the release's, in the same absolute figures
# The views' copies of the constraints lie in one folder, so the release's files are looked for
# beside this one first.
set release_constraints [file dirname [info script]]
if {![file exists [file join $release_constraints tce_interface.sdc]]} {
    set release_constraints [file join $release_constraints .. .. constraints]
}
source [file join $release_constraints tce_interface.sdc]

# Scan ports outside test
source [file join $release_constraints tce_scan.sdc]
# scan_in reaches only SI pins, which the scan_en case above deselects. Their setup arcs have no
# when condition, and the shift budget can't be met at the functional period, so setup is cut
# here. Hold stays, as in shift mode.
set_false_path -setup -from [get_ports scan_in*]
# scan_out needs no exception here: an AND with scan_mode, held at 0 above, keeps it low.

# Crossings and asynchronous resets, bounded by this grade's core period
source [file join [file dirname [info script]] tce_std_crossings.sdc]
