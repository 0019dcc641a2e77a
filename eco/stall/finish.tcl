# Stall flag fix: outputs and reports of the spliced layout. Fill stays as release 1.2 left it.
source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join [file dirname [info script]] ../spares/settings.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_def $out_dir/spliced.def
source $::env(STALL_PLAN)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Every spare stays dont_touch, used or not.
set uses {}
foreach entry $stall_cells {
    lassign $entry name master use
    dict set uses $name $use
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $out_dir/final_pg.v

# Spare listing of release 1.2 with each used spare's new function in the last column
set start [open $::env(STALL_SPARES)]
set listing [open $out_dir/spares.txt w]
while {[gets $start line] >= 0} {
    if {[string match "#*" $line]} {
        if {[string match "*ahead of it (- where the leaf is free-running)." $line]} {
            puts $listing "# ahead of it (- where the leaf is free-running); use: what a spare does in the stall flag fix"
            puts $listing "# (- where it is still free). Written by eco/stall/finish.tcl from release 1.2's listing."
        } else {
            puts $listing $line
        }
        continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "name"} {
        puts $listing "$line\tuse"
        continue
    }
    set name [lindex $fields 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "finish: spare $name is not in the layout" }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    lset fields 7 [join $inputs ,]
    set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : "-"}]
    puts $listing "[join $fields "\t"]\t$use"
}
close $start
close $listing

# The routing session's report holds the violations between tapped nets and their own branches.
# The spliced layout is checked again, and the summary counts that check.
set ::env(FLOW_HOOK_DIR) $::env(FLOW_HOOK_DIR)/stall
if {![flow_hook final_drc]} { error "finish: no final_drc hook" }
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
