# Detailed placement with timing repair, at SS under the functional constraints
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt [expr {"place" ni $vt_swap_stages}]

# Slew, load and fanout
estimate_parasitics -placement
repair_design
flow_hook after_repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] ports.tcl]
buffer_bare_ports $port_buffer_cell
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/setup_slack.rpt
report_tns -max -digits 1 > $out_dir/setup_tns.rpt
report_worst_slack -min -digits 1 > $out_dir/hold_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 \
    -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_design_area > $out_dir/area.rpt
flow_hook after_place

write_db $out_dir/place.odb
write_def $out_dir/placed.def

# Congestion
# A global route of the placed design, for its overflow and the load at the channel mouths. The
# saved database and DEF come from before it.
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
