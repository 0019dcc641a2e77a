# Timing survey of a final database at the grade's period, for grade/fast/survey.py
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)

# Database, the flow's own extraction, constraints
read_db $::env(FLOW_STAGE_IN)
read_spef [file rootname $::env(FLOW_STAGE_IN)].spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

report_worst_slack -max -digits 1 > $out_dir/setup_slack.rpt
report_tns -max -digits 1 > $out_dir/setup_tns.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/check_setup.rpt

# One row a path end. The timer's path count is capped, so a list that reaches the cap is refused
# rather than cut short without a word.
set path_cap 200000
set paths [open $out_dir/paths.tsv w]
puts $paths "# Setup paths at SS, written by grade/fast/survey.tcl"
puts $paths "set\tstartpoint\tstart_cell\tendpoint\tend_cell\tgroup\tcapture_clock\tslack_ps\tskew_ps\tarrival_ps"

proc pin_cell {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [get_property [$pin instance] ref_name]
}

proc write_paths {name ends} {
    global paths path_cap
    if {[llength $ends] >= $path_cap} { error "survey: $name reaches the cap of $path_cap paths" }
    foreach end $ends {
        set start [$end startpoint]
        set pin [$end pin]
        set clock [$end target_clk]
        puts $paths [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.2f\t%.2f" $name [get_full_name $start] [pin_cell $start] \
            [get_full_name $pin] [pin_cell $pin] [$end path_group_name] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
            [expr {[$end slack] * 1e12}] [expr {[$end clk_skew] * 1e12}] [expr {[$end data_arrival_time] * 1e12}]]
    }
    return [llength $ends]
}

# Every constrained endpoint, its worst path
set every_end [find_timing_paths -path_delay max -group_path_count $path_cap -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "survey: [write_paths endpoint $every_end] endpoints"

# Failing paths in full, clock tree included, for skew, depth, fanout, wire and Vt
report_checks -path_delay max -group_path_count $path_cap -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 \
    -format full_clock_expanded -fields {fanout input_pins} -digits 1 > $out_dir/failing_paths.rpt

# Dispatch loop: reuse decision, queue pointers, free slots, credits and the ready register
set loop_patterns {u_reuse.dec_valid* u_reuse.dec_pass* u_queue.write_pointer* u_queue.read_pointer* u_queue.count*
    u_queue.write_pending* u_queue.slot_return* u_ingress.slot_return_q* u_ingress.slots* u_ingress.credits*
    u_ingress.gap* u_ingress.ready_q*}
set loop {}
foreach pattern $loop_patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { error "survey: no register of the dispatch loop matches $pattern" }
    lappend loop {*}$found
}
puts "survey: [write_paths loop [find_timing_paths -path_delay max -from $loop -to $loop -group_path_count $path_cap \
    -endpoint_path_count 1 -unique_paths_to_endpoint]] paths inside the dispatch loop of [llength $loop] registers"
write_paths loop_end [find_timing_paths -path_delay max -to $loop -group_path_count $path_cap -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
report_checks -path_delay max -from $loop -to $loop -fields {fanout input_pins} -format full_clock_expanded -digits 1 \
    > $out_dir/loop_worst.rpt

# Ports, each by its worst path
set clock_ports {clk apb_pclk}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        write_paths port_in [find_timing_paths -path_delay max -from $port]
    } else {
        write_paths port_out [find_timing_paths -path_delay max -to $port]
    }
}

# RAMs: paths that their outputs launch and paths to their pins
set rams [get_cells -filter "ref_name =~ fake*"]
if {![llength $rams]} { error "survey: no RAM found" }
write_paths ram_from [find_timing_paths -path_delay max -from $rams -group_path_count $path_cap -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
write_paths ram_to [find_timing_paths -path_delay max -to $rams -group_path_count $path_cap -endpoint_path_count 1 \
    -unique_paths_to_endpoint]

# Next stage of every failing capture register: the room that a later capture clock would take
set next_stage 0
foreach end $every_end {
    if {[$end slack] >= 0 || [$end is_output_delay]} continue
    set cell [[$end pin] instance]
    if {[get_property $cell is_macro]} continue
    incr next_stage [write_paths next_stage [find_timing_paths -path_delay max -from $cell]]
}
close $paths
puts "survey: $next_stage next stages"

# Clock arrivals and cell counts by master
source [file join [file dirname [info script]] .. .. flow clock_report.tcl]
write_clock_arrivals $out_dir/clock_arrivals.tsv ""

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set masters [open $out_dir/masters.tsv w]
puts $masters "# Instances by master, written by grade/fast/survey.tcl"
puts $masters "master\tcount"
foreach master [lsort [dict keys $counts]] {
    puts $masters "$master\t[dict get $counts $master]"
}
close $masters
puts "survey: done"
