# ECO on the routed database: the violations that extraction shows are repaired in place, and only
# the nets that change are routed again.
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
# A report left by an earlier run of this stage would hide the route stage's markers.
file delete -force $out_dir/route_drc.rpt
read_db $::env(FLOW_STAGE_IN)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt [expr {"eco" ni $vt_swap_stages}]
set rules $platform/rcx_patterns.rules

# Violations on extracted wires, which reach the timer through their SPEF file. The constraints
# follow the wires, so that the port budgets count from the register that sign-off picks.
extract_parasitics -ext_model_file $rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_count [regexp -all -line {VIOLATED} $limits]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limits broken" $setup_before $hold_before $limit_count]

# SLVT cells that the earlier repairs left with room go back to LVT, where the settings ask for it
if {$vt_recovery_margin ne ""} {
    source [file join [file dirname [info script]] vt_recovery.tcl]
    set setup_before [worst_slack -max]
}

# Repair of what extraction shows, in place: where the router's own repair is hooked in it takes
# this step, else the cells change on estimated wires and only the nets they touch are routed again.
set hold_repair_options {}
flow_hook hold_repair_options
if {$setup_before < $setup_margin || $hold_before < $eco_hold_margin || $limit_count} {
    remove_fillers
    if {![flow_hook eco_repair]} {
        global_route -start_incremental
        estimate_parasitics -global_routing
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1
    }
    flow_hook after_detailed_route
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Ports that the repair left bare get their buffer back, and its nets are routed.
source [file join [file dirname [info script]] ports.tcl]
if {[buffer_bare_ports $port_buffer_cell]} {
    remove_fillers
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1
    flow_hook after_detailed_route
    filler_placement $filler_cells
    global_connect
}

# Buffers of ports that the functional constraints hold constant, sized where the settings ask
if {[llength $held_port_slew]} {
    source [file join [file dirname [info script]] held_ports.tcl]
    remove_fillers
    global_route -start_incremental
    if {[drive_held_ports $held_port_slew $::env(FLOW_SDC)]} {
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1
        flow_hook after_detailed_route
    } else {
        global_route -end_incremental
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Router violations left: the nets in them are routed again
set drc_report [file join [file dirname $::env(FLOW_STAGE_IN)] route_drc.rpt]
if {[file exists $out_dir/route_drc.rpt]} { set drc_report $out_dir/route_drc.rpt }
source [file join [file dirname [info script]] reroute.tcl]
reroute_violations $drc_report $out_dir
flow_hook after_eco

# Spare room goes back to fill
source [file join [file dirname [info script]] spare_room.tcl]
if {[release_spare_room]} {
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# The database goes out before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $out_dir/final_pg.v

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
write_sdc $out_dir/final.sdc
source [file join [file dirname [info script]] route_report.tcl]
