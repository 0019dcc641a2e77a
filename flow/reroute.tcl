# Router violations left: the nets in them lose their wires and are routed again, with another
# seed each round.
proc violating_nets {report} {
    set names {}
    if {![file exists $report]} { return {} }
    set text [open $report]
    while {[gets $text line] >= 0} {
        foreach name [regexp -all -inline {net:(\S+)} $line] {
            if {[string match net:* $name] || $name in {VDD VSS}} continue
            lappend names $name
        }
    }
    close $text
    return [lsort -unique $names]
}

proc reroute_violations {drc_report out_dir} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set names [violating_nets $drc_report]
        if {![llength $names]} break
        puts "reroute: round $round, [llength $names] nets in router violations routed again"
        foreach name $names {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $out_dir/route_drc.rpt -or_seed $round -verbose 1
        uplevel #0 [list flow_hook after_detailed_route]
        set drc_report $out_dir/route_drc.rpt
    }
}
