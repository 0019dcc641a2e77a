# Clock tree: a trunk from the southwest pin to the middle of the die, three regional branches and
# taps of equal depth, with the tree builder below the taps. Then timing repair at SS and FF.
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt [expr {"clock_tree" ni $vt_swap_stages}]
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set scale_x [expr {($core_x1 - $core_x0) / [lindex $plan_core 0]}]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc centre {object} {
    global dbu
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc add_cell {master name x y} {
    global dbu
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc entries {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : {}}
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# RAM clock pins
# The tree builder would put the RAMs on a tree of their own, clocked well before the registers
# at their pins. Their clock pins leave the tree here and join its leaves once it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        set driver [$net getFirstOutput]
        set from_port [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in {clk apb_pclk}}]
        if {$from_port || ($driver ne "NULL" && [is_clock_gate [$driver getInst]])} {
            lappend ram_clocks [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $ram_clocks] RAM clock pins taken off the tree"

# Trunk
# Buffers run from the clock pin to the middle of the die at most trunk_step apart, the last one
# driving the three branches.
set clock_net [[$block findBTerm clk] getNet]
lassign [centre [$block findBTerm clk]] pin_x pin_y
set pin_y [expr {$pin_y + 1.5}]
set length [expr {abs($die_x - $pin_x) + abs($die_y - $pin_y)}]
set steps [expr {int(ceil($length / $trunk_step))}]
set trunk {}
set net $clock_net
set sinks [$clock_net getITerms]
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$pin_x + ($die_x - $pin_x) * $step / $steps}]
    set y [expr {$pin_y + ($die_y - $pin_y) * $step / $steps}]
    set inst [add_cell $trunk_cell clock_trunk_buffer_$step $x $y]
    [$inst findITerm A] connect $net
    set net [add_net clock_trunk_$step]
    [$inst findITerm Y] connect $net
    lappend trunk $inst
}
set branch_net $net

# Regions and taps
# Every clock gate and every ungated sink goes to the region that holds it. A region's tap drives
# its clock gates and one buffer for its ungated registers, so each register sits below exactly
# one cell of the same depth.
set region_names {west middle east}
set bounds [lmap x $clock_regions { expr {$core_x0 + $x * $scale_x} }]
proc region_of {x} {
    global bounds region_names
    for {set i 1} {$i < [llength $bounds] - 1} {incr i} {
        if {$x < [lindex $bounds $i]} { return [lindex $region_names [expr {$i - 1}]] }
    }
    return [lindex $region_names end]
}

set gates {}
set ungated {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk $inst] >= 0} continue
    set region [region_of [lindex [centre $inst] 0]]
    if {[is_clock_gate $inst]} {
        dict lappend gates $region $iterm
    } else {
        dict lappend ungated $region $iterm
    }
}

set leaf_nets {}
foreach region $region_names {
    set members [concat [entries $gates $region] [entries $ungated $region]]
    if {![llength $members]} continue
    set xs [lmap iterm $members { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $members { lindex [centre [$iterm getInst]] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tap [add_cell $trunk_cell clock_tap_buffer_$region $x $y]
    [$tap findITerm A] connect $branch_net
    set tap_net [add_net clock_tap_$region]
    [$tap findITerm Y] connect $tap_net
    lappend trunk $tap

    foreach iterm [entries $gates $region] {
        $iterm disconnect
        $iterm connect $tap_net
        lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
    if {[dict exists $ungated $region]} {
        set buffer [add_cell $ungated_cell clock_ungated_buffer_$region $x $y]
        [$buffer findITerm A] connect $tap_net
        set leaf [add_net clock_ungated_$region]
        [$buffer findITerm Y] connect $leaf
        foreach iterm [dict get $ungated $region] {
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend leaf_nets clock_ungated_$region
    }
    puts [format "clock tree: %-6s tap at %6.1f %5.1f um, %2d clock gates, %4d ungated sinks" $region $x $y \
        [llength [entries $gates $region]] [llength [entries $ungated $region]]]
}

# APB clock
# Its registers lie near its pin, so it needs no trunk. The gate and one buffer for the ungated
# registers sit side by side on the pin's net.
set apb_net [[$block findBTerm apb_pclk] getNet]
set apb_sinks [$apb_net getITerms]
set xs [lmap iterm $apb_sinks { lindex [centre [$iterm getInst]] 0 }]
set ys [lmap iterm $apb_sinks { lindex [centre [$iterm getInst]] 1 }]
set buffer [add_cell $ungated_cell clock_ungated_buffer_apb [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
[$buffer findITerm A] connect $apb_net
set leaf [add_net clock_ungated_apb]
[$buffer findITerm Y] connect $leaf

set apb_leaf_nets [list clock_ungated_apb]
foreach iterm $apb_sinks {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend apb_leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    } else {
        $iterm disconnect
        $iterm connect $leaf
    }
}

detailed_placement
foreach inst $trunk {
    set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets [lmap inst $trunk { [[$inst findITerm Y] getNet] getName }]
flow_hook after_trunk

# Tree below the taps
# The tool's own bounds on skew and slew, where it has them, come from a hook.
set clock_tree_options {}
flow_hook clock_tree_options
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $leaf_nets $apb_leaf_nets] -buf_list $clock_cells \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
flow_hook after_clock_tree

# Balance between the taps
# The tree builder balances each listed net on its own, so a small gate's registers see the clock
# well before those of a large one. Buffers go in at the root of every leaf net whose registers
# are early, as many as bring them within half a buffer's delay of the latest. A buffer also
# speeds up the gate that drives it, so this takes a few rounds against the first latest arrival.
proc sink_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc mean_arrival {net} {
    set pins [get_pins [sink_pins $net]]
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc balance {nets {followers {}}} {
    global pad_cell pad_delay
    set block [ord::get_db_block]
    set target ""
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach name $nets {
            dict set means $name [mean_arrival [$block findNet $name]]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values [dict filter $means script {name mean} { expr {![dict exists $followers $name]} }]]]
        }
        set added 0
        dict for {name mean} $means {
            if {[dict exists $followers $name]} {
                set lead [dict get $means [dict get $followers $name]]
                set count [expr {max(0, int(floor(($lead - $mean) / $pad_delay)))}]
            } else {
                set count [expr {int(floor(($target - $mean) / $pad_delay + 0.5))}]
            }
            for {set i 0} {$i < $count} {incr i} {
                set driver [[$block findNet $name] getFirstOutput]
                set location [expr {$driver eq "NULL" ? {} : [list -location [centre [$driver getInst]]]}]
                insert_buffer -net [get_nets [string map {\\ {}} $name]] -buffer_cell $pad_cell {*}$location \
                    -buffer_name clock_pad_buffer -net_name clock_pad
                incr added
            }
        }
        puts [format "clock tree: round %d, registers of %d leaf nets from %.1f to %.1f ps, %d buffers added" \
            $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
            [tcl::mathfunc::max {*}[dict values $means]] $added]
        if {!$added} break
    }
}

# A net whose registers load straight from those of another is balanced to that one and never
# later, because each register of it would need a hold buffer otherwise.
set followers {}
foreach {follower leader} $clock_followers {
    set nets [lmap gate [list $follower $leader] { [[[$block findInst $gate] findITerm GCLK] getNet] getName }]
    dict set followers {*}$nets
}
balance $leaf_nets $followers
balance $apb_leaf_nets
detailed_placement

# RAM clock pins onto the leaves
# Each RAM gets a twin of the leaf buffer of its own clock net that lies nearest its clock pin, fed
# from the same net, so that it is clocked with the registers at its pins without loading them.
proc leaves {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                incr registers
            }
        }
        if {$registers} { lappend found $net }
    }
    return $found
}

set ram_leaves {}
foreach entry $ram_clocks {
    lassign $entry iterm net
    set ram [$iterm getInst]
    if {![dict exists $ram_leaves [$ram getName]]} {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best ""
        set best_distance 1e9
        foreach leaf [leaves $net] {
            lassign [centre [[$leaf getFirstOutput] getInst]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best [[$leaf getFirstOutput] getInst]
                set best_distance $distance
            }
        }
        set twin [add_cell [[$best getMaster] getName] clock_ram_buffer_[dict size $ram_leaves] $pin_x $pin_y]
        [$twin findITerm A] connect [[$best findITerm A] getNet]
        set leaf [add_net clock_ram_[dict size $ram_leaves]]
        [$twin findITerm Y] connect $leaf
        dict set ram_leaves [$ram getName] $leaf
        puts [format "clock tree: %s beside %s, whose leaf driver lies %.1f um from its clock pin" \
            [$twin getName] [$ram getName] $best_distance]
    }
    $iterm connect [dict get $ram_leaves [$ram getName]]
}
detailed_placement

# Scan chains in leaf order
source [file join [file dirname [info script]] scan_reorder.tcl]

# Constraints against the built tree
# Port budgets count from the mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] useful_skew.tcl]
estimate_parasitics -placement
report_clock_latency -digits 1 > $out_dir/latency_before_repair.rpt
source [file join [file dirname [info script]] clock_report.tcl]
write_clock_arrivals $out_dir/clock_arrivals_before_repair.tsv slow

# Timing repair at both corners
set hold_repair_options {}
flow_hook hold_repair_options
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
source [file join [file dirname [info script]] ports.tcl]
buffer_bare_ports $port_buffer_cell
detailed_placement
check_placement -verbose
flow_hook after_clock_repair

# Reports
estimate_parasitics -placement
write_clock_arrivals $out_dir/clock_arrivals.tsv slow
report_clock_latency -digits 1 > $out_dir/latency.rpt
report_worst_slack -max -digits 1 > $out_dir/setup_slack.rpt
report_tns -max -digits 1 > $out_dir/setup_tns.rpt
report_worst_slack -min -digits 1 > $out_dir/hold_slack.rpt
report_tns -min -digits 1 > $out_dir/hold_tns.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1 > $out_dir/slack_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_endpoints.rpt
report_checks -path_delay max -path_group clk -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $out_dir/worst_paths.rpt
report_design_area > $out_dir/area.rpt

write_db $out_dir/clock_tree.odb
write_def $out_dir/clock_tree.def
