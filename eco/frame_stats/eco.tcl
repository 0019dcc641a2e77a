# Frame statistics ECO on release 1.0's routed database
source [file join [file dirname [info script]] ../../flow/setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO_PLAN)

# Margins of the release layout on its own parasitics, to keep new loads off the leaves of tight
# paths: a leaf that takes new flops arrives a few picoseconds later.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
proc pin_slack {pin property} {
    set value [get_property [get_pins $pin] $property]
    return [expr {$value eq "" || $value eq "INF" ? 1e9 : $value}]
}
set leaf_margin {}
set text [open $::env(ECO_CHAINS)]
while {[gets $text line] >= 0} {
    if {[string match #* $line] || [string match chain* $line]} continue
    set flop [lindex [split $line \t] 3]
    set leaf [[[$block findInst $flop] findITerm CLK] getNet]
    set setup [expr {min([pin_slack $flop/D slack_max], [pin_slack $flop/QN slack_max])}]
    set hold [expr {min([pin_slack $flop/D slack_min], [pin_slack $flop/QN slack_min])}]
    if {[dict exists $leaf_margin [$leaf getName]]} {
        lassign [dict get $leaf_margin [$leaf getName]] leaf_setup leaf_hold
        set setup [expr {min($setup, $leaf_setup)}]
        set hold [expr {min($hold, $leaf_hold)}]
    }
    dict set leaf_margin [$leaf getName] [list $setup $hold]
}
close $text

# Start cells and their placement status, to lock them around every legalisation
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}
proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

remove_fillers
global_route -start_incremental

# Nets named by the plan
# An input port reaches the core through its port buffer (a BUF or, where hold repair sized it, an
# HB cell), and new loads join after that buffer.
proc buffered_port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set master [expr {[llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
    if {[string match BUF* $master] || [string match HB* $master]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    error "eco: input port $name has no port buffer to join"
}

set tie_count 0
proc plan_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        old {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} { error "eco: no instance $first in the start database" }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "fs_open_[$inst getId]_$second"]
                $iterm connect $net
            }
        }
        port {
            set net [buffered_port_net $first]
        }
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
        }
        tie {
            set name fs_tie_[incr ::tie_count]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${first}x1_ASAP7_75t_L] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [expr {$first eq "TIEHI" ? "H" : "L"}]] connect $net
        }
        default { error "eco: unknown reference $reference" }
    }
    touch $net
    return $net
}

# New cells
set new_insts {}
foreach entry $eco_gates {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    lappend new_insts [odb::dbInst_create $block $master $name]
}

# New flops are made as scan flops of the same drive, as the scan swap made the others.
set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name master_name
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master_name -> drive flavour]} {
        error "eco: new register $name is a $master_name"
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster ${scan_flop_master}x${drive}_ASAP7_75t_$flavour] $escaped]
    lappend new_insts $inst
    lappend new_flops $inst
}

set clock_of {}
foreach entry $eco_connections {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$pin eq "CLK" && [lsearch -exact $new_flops $inst] >= 0} {
        dict set clock_of [$inst getName] $reference
        continue
    }
    [$inst findITerm $pin] connect [plan_net $reference]
}

# Changed registers take their new cones, and the nets they leave are kept for the sweep.
set orphaned {}
foreach entry $eco_rewired {
    lassign $entry name pin reference
    if {$name eq "port"} { error "eco: output port $pin changes, which this script does not take" }
    set iterm [[$block findInst $name] findITerm $pin]
    lappend orphaned [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [plan_net $reference]
}
foreach inst [$block getInsts] {
    if {[string match fs_tie_* [$inst getName]]} { lappend new_insts $inst }
}
puts "eco: [llength $eco_gates] gates and [llength $new_flops] flops added, [llength $eco_rewired] register inputs rewired"

# Sweep
# A start gate whose outputs reach nothing goes, and then the gates that fed only it.
set removed {}
while {[llength $orphaned]} {
    set orphaned [lassign $orphaned name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
        touch $net
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        touch $net
        continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
    }
    if {$outputs_used} {
        touch $net
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend orphaned [[$iterm getNet] getName]
        }
    }
    lappend removed [$inst getName]
    dict unset ::touched_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set listing [open $out_dir/removed_cells.txt w]
puts $listing "# Start cells that the frame statistics ECO removed: gates whose outputs no longer reach anything"
foreach name [lsort $removed] { puts $listing $name }
close $listing
puts "eco: [llength $removed] start gates swept"

# Placement of the new cells
# Each new cell starts at the mean place of the placed cells it connects to, over a few rounds so
# that cells joined only to new cells follow. Nets of more than 16 pins, such as the resets, are
# left out of the mean for as long as other nets give a place. The flops then move next to the chain flop whose leaf
# they take, the gates follow them, and detailed placement moves all into free sites while every
# start cell is locked.
proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbour_mean {inst placed pin_limit} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pin_limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {![dict exists $::start_status $name] && ![dict exists $placed $name]} continue
            if {[[$neighbour getMaster] isBlock]} continue
            lassign [inst_place $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc spread {insts placed} {
    for {set round 0} {$round < 10} {incr round} {
        set pin_limit [expr {$round < 8 ? 16 : 1000000}]
        foreach inst $insts {
            set place [neighbour_mean $inst $placed $pin_limit]
            if {![llength $place]} continue
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $insts {
        if {![dict exists $placed [$inst getName]]} { error "eco: no place found for [$inst getName]" }
    }
}
spread $new_insts {}

proc lock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus FIRM }
    }
}
proc unlock_start_cells {} {
    dict for {name status} $::start_status {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
    }
}
# Clock leaves and chains
# A new flop joins the leaf of the nearest chain flop of its own clock, and goes into that flop's
# chain just ahead of it, so the chain keeps its domain and its leaf order. A leaf takes at most
# eight new flops, and only a leaf whose registers have setup and hold margins to spare.
set eco_leaf_setup_margin 20.0
set eco_leaf_hold_margin 10.0
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return "gated" }
        set pin [[$driver getInst] findITerm A]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
        set net [$pin getNet]
    }
    return ""
}

set chains {}
set chain_clock {}
set text [open $::env(ECO_CHAINS)]
while {[gets $text line] >= 0} {
    if {[string match #* $line] || [string match chain* $line]} continue
    lassign [split $line \t] chain position clock flop
    dict lappend chains $chain $flop
    dict set chain_clock $chain $clock
}
close $text

set candidates {}
set root_of {}
dict for {chain flops} $chains {
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: chain flop $name is not in the start database" }
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $root_of [$leaf getName]]} { dict set root_of [$leaf getName] [clock_root $leaf] }
        lassign [inst_place $inst] x y
        lappend candidates [list $name $chain $x $y [dict get $root_of [$leaf getName]] $leaf]
    }
}

set eligible 0
dict for {name margins} $leaf_margin {
    lassign $margins leaf_setup leaf_hold
    if {$leaf_setup >= $eco_leaf_setup_margin && $leaf_hold >= $eco_leaf_hold_margin} { incr eligible }
}
puts "eco: $eligible of [dict size $leaf_margin] leaves have the margins for new flops"
set leaf_load {}
set ahead_of {}
foreach inst $new_flops {
    set name [$inst getName]
    lassign [dict get $clock_of $name] kind port
    if {$kind ne "port"} { error "eco: new flop $name is clocked by [dict get $clock_of $name], not by a port" }
    lassign [inst_place $inst] x y
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate flop chain fx fy root leaf
        if {$root ne $port || [dict get $chain_clock $chain] ne $port} continue
        if {[dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= 8} continue
        lassign [dict get $leaf_margin [$leaf getName]] leaf_setup leaf_hold
        if {$leaf_setup < $eco_leaf_setup_margin || $leaf_hold < $eco_leaf_hold_margin} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {![llength $best]} { error "eco: no leaf of $port left for $name" }
    lassign $best flop chain fx fy root leaf
    dict incr leaf_load [$leaf getName]
    $inst setLocation [expr {round($fx)}] [expr {round($fy)}]
    [$inst findITerm CLK] connect $leaf
    touch $leaf

    # Into the chain ahead of the chosen flop
    set next [$block findInst $flop]
    set scan_in [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    touch $scan_in
    touch [[$next findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block fs_scan_[$inst getId]]
        [$inst findITerm QN] connect $output
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    touch $output
    dict lappend ahead_of $flop $name
    puts [format "eco: %s on leaf %s, chain %s ahead of %s, %.1f um away" $name [$leaf getName] $chain $flop \
        [expr {$best_distance / double($dbu)}]]
}

# Chain listing with the new flops in place
set listing [open $out_dir/scan_chains.txt w]
puts $listing "# Scan chains of the tce macro after the frame statistics ECO, written by eco/frame_stats/eco.tcl."
puts $listing "# Chain c runs from scan_in\[c\] to scan_out\[c\]. A flop holds the bit shifted in at scan_in"
puts $listing "# inverted when its inversion is 1. scan_out carries the last flop's QN (gated by scan_mode), so it"
puts $listing "# is inverted when the chain's length is odd."
puts $listing "chain\tposition\tclock\tflop\tinversion"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        set ahead {}
        if {[dict exists $ahead_of $flop]} { set ahead [dict get $ahead_of $flop] }
        foreach name [concat $ahead [list $flop]] {
            puts $listing "$chain\t$position\t[dict get $chain_clock $chain]\t[string map {\\ {}} $name]\t[expr {$position % 2}]"
            incr position
        }
    }
}
close $listing


# The gates follow the flops, then every new cell goes into a free site.
set flops_placed {}
foreach inst $new_flops { dict set flops_placed [$inst getName] 1 }
spread [lmap inst $new_insts { expr {[dict exists $flops_placed [$inst getName]] ? [continue] : $inst} }] $flops_placed
lock_start_cells
detailed_placement
unlock_start_cells

# Repair of the new logic on global routes
# Start cells are kept from resizing and removal, and stay locked in place, since repair otherwise
# shifts neighbours to seat its buffers. Repair so works by buffering and by sizing the new cells.
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
lock_start_cells
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set hold_repair_options {}
flow_hook hold_repair_options
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
detailed_placement
unlock_start_cells
check_placement -verbose

# Every net whose pins changed loses its wires and is routed again.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
    }
}
set rerouted 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched_nets] nets touched, $rerouted of them lost their wires"
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1
flow_hook after_detailed_route

# Repair on extracted wires, as the release's own ECO stage does, where the new loads and links
# leave setup below zero or hold below its margin
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef
read_sdc $::env(FLOW_SDC)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before < 0 || $hold_before < $eco_hold_margin} {
    lock_start_cells
    flow_hook eco_repair
    flow_hook after_detailed_route
    unlock_start_cells
}
filler_placement $filler_cells
global_connect
check_placement -verbose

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
source [file join [file dirname [info script]] ../../flow/route_report.tcl]
source [file join [file dirname [info script]] ../../flow/clock_report.tcl]
write_clock_arrivals $out_dir/clock_arrivals.tsv slow
