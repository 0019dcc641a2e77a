# Spare cell stage: fill, outputs and reports of the spliced layout
source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_def $out_dir/spliced.def
source $::env(SPARES_PLAN)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spares and ties stay out of every later repair.
foreach entry $spare_cells {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} { error "finish: spare [lindex $entry 0] is not in the spliced layout" }
    $inst setDoNotTouch 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $out_dir/final_pg.v

# Spare listing for a metal-only fix
set listing [open $out_dir/spares.txt w]
puts $listing "# Spare cells of the tce macro, written by eco/spares/finish.tcl. x and y: cell centre in um."
puts $listing "# inputs: each input pin and its net; leaf and gate: a spare flop's clock leaf and the clock gate"
puts $listing "# ahead of it (- where the leaf is free-running)."
puts $listing "name\tmaster\tfunction\tcluster\tkind\tx\ty\tinputs\tdont_touch\tleaf\tgate"
set kinds {}
foreach entry $spare_cells {
    lassign $entry name master function cluster
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    set leaf -
    set gate -
    foreach join $spare_joins {
        if {[lindex $join 0] eq $name} { lassign $join - leaf - gate }
    }
    puts $listing [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%d\t%s\t%s" $name $master $function $cluster \
        [dict get $spare_kinds $cluster] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [join $inputs ,] [$inst isDoNotTouch] $leaf $gate]
}
close $listing

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc $out_dir/final.sdc
source [file join [file dirname [info script]] ../../flow/route_report.tcl]
source [file join [file dirname [info script]] ../../flow/clock_report.tcl]
write_clock_arrivals $out_dir/clock_arrivals.tsv slow
