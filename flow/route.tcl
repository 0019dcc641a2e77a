# Routing: global route, repair on its wires, detailed route, antennas and fill
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt [expr {"route" ni $vt_swap_stages}]
set_wire_rc -clock -layer $clock_estimate_layer
flow_hook before_route

# Global route
# Without -allow_congestion an overflow stops the stage here.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the global routes, at both corners
# The constraints are read once wires are known, because the port budgets count from the register
# nearest the mean clock arrival, and without wires another register would be picked than the one
# that sign-off picks.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set hold_repair_options {}
flow_hook hold_repair_options
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
source [file join [file dirname [info script]] ports.tcl]
buffer_bare_ports $port_buffer_cell
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out_dir/global_setup_slack.rpt
report_worst_slack -min -digits 1 > $out_dir/global_hold_slack.rpt

# Antennas
# The kit's technology LEF carries no antenna rules today, so this finds nothing, but it stays in
# the flow for a LEF that has them.
set antenna_count [check_antennas -report_file $out_dir/antenna_global.rpt]

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1
flow_hook after_detailed_route

# Router violations left: the nets in them are routed again
source [file join [file dirname [info script]] reroute.tcl]
reroute_violations $out_dir/route_drc.rpt $out_dir

# Fill: every gap in the rows, taps left as they are
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database goes out before extraction, which drops the router's patches.
write_db $out_dir/route.odb
write_def $out_dir/routed.def

# Reports on extracted wires, which reach the timer through their SPEF file
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
source [file join [file dirname [info script]] route_report.tcl]
