# Reports of a routed stage, with a summary that flow/check_reports.py reads. Needs out_dir and
# antenna_count, and extracted parasitics.

set block [ord::get_db_block]
report_worst_slack -max -digits 1 > $out_dir/setup_slack.rpt
report_tns -max -digits 1 > $out_dir/setup_tns.rpt
report_worst_slack -min -digits 1 > $out_dir/hold_slack.rpt
report_tns -min -digits 1 > $out_dir/hold_tns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out_dir/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/electrical.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/check_setup.rpt
report_clock_latency -digits 1 > $out_dir/latency.rpt
report_design_area > $out_dir/area.rpt

proc slack_of {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { error "route report: no figure in '$text'" }
    return $value
}

# Nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# Supply pins of cells and macros on no net
set floating_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating_supply }
    }
}

# Macros outside the core or on top of another
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal_macros [$inst getName]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal_macros [$inst getName]
        }
    }
}

# Router violations left, by the router's own count
set router_drc 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} { incr router_drc }
    }
    close $report
}

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
regexp {(\d+) unconstrained endpoint} $unconstrained -> unconstrained_count
if {![info exists unconstrained_count]} { set unconstrained_count 0 }

set summary [open $out_dir/summary.txt w]
puts $summary "# Summary of [file tail $out_dir], written by flow/route_report.tcl"
puts $summary "setup_wns_ps [slack_of {report_worst_slack -max -digits 1}]"
puts $summary "setup_tns_ps [slack_of {report_tns -max -digits 1}]"
puts $summary "hold_wns_ps [slack_of {report_worst_slack -min -digits 1}]"
puts $summary "hold_tns_ps [slack_of {report_tns -min -digits 1}]"
puts $summary "unconstrained_endpoints $unconstrained_count"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "floating_supply_pins $floating_supply"
puts $summary "illegal_macros [llength [lsort -unique $illegal_macros]]"
puts $summary "router_violations $router_drc"
puts $summary "antenna_violations $antenna_count"
close $summary
foreach name [lrange $unrouted 0 19] { puts "route report: unrouted $name" }
