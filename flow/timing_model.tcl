# Liberty view of the routed macro at the one corner that FLOW_CORNERS names. Each corner has a
# session of its own: with several loaded, the fast view would take the slow clock-to-output delays.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# The views carry nominal delays: their user applies the derates and uncertainty of the top.
unset_timing_derate
set_clock_uncertainty 0.0 [all_clocks]
read_spef $::env(FLOW_SPEF)
flow_hook before_timing_model
set corner [lindex $::env(FLOW_CORNERS) 0]
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(FLOW_VIEW)]] -cell_name tce $::env(FLOW_VIEW)
report_clock_latency -digits 1
