# Registers, clock leaves and scan enables of release 1.1's final database, with each register's
# setup and hold slack on its own parasitics at SS and FF, for the spare plan
source [file join [file dirname [info script]] ../../flow/setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
read_spef $::env(SPARES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_slack {pin property} {
    set value [get_property [get_pins $pin] $property]
    return [expr {$value eq "" || $value eq "INF" ? 1e9 : $value}]
}

# Root of a clock net: its port and the clock gate nearest the leaf, if any
proc clock_root {net} {
    set gate "-"
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $gate] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none $gate] }
        set inst [$driver getInst]
        set input A
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq "-"} { set gate [string map {\\ {}} [$inst getName]] }
            set input CLK
        }
        set pin [$inst findITerm $input]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return [list none $gate] }
        set net [$pin getNet]
    }
    return [list none $gate]
}

set roots {}
set listing [open $out_dir/registers.tsv w]
puts $listing "# Registers of the start database, written by eco/spares/survey.tcl. Slack in ps, worst of SS and FF."
puts $listing "name\tmaster\tx\ty\tclock_net\troot\tgate\tscan_enable_net\tsetup\thold"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "survey: register $name has no clock net" }
    if {![dict exists $roots [$clock getName]]} { dict set roots [$clock getName] [clock_root $clock] }
    set enable [$inst findITerm SE]
    set enable_net [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? "-" : [[$enable getNet] getName]}]
    set pin_name [string map {\\ {}} $name]
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    # Margins over every timed pin: D, the scan input (timed in both modes) and the output
    set pins [list D $output]
    if {[$inst findITerm SI] ne "NULL"} { lappend pins SI }
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [pin_slack $pin_name/$pin slack_max])}]
        set hold [expr {min($hold, [pin_slack $pin_name/$pin slack_min])}]
    }
    set box [$inst getBBox]
    lassign [dict get $roots [$clock getName]] root gate
    puts $listing [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $pin_name [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$clock getName] $root $gate $enable_net $setup $hold]
}
close $listing
puts "survey: [dict size $roots] clock nets at registers"
