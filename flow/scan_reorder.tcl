# Scan chains in the order of the clock tree's leaves, sourced by the clock tree stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_place {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_scan_flop {inst} {
    global scan_flop_master
    string match ${scan_flop_master}x* [[$inst getMaster] getName]
}

# Repair can put buffers or pairs of inverters between a flop and the next scan input.
proc is_scan_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The next scan input that a net reaches through buffers and inverters: {flop INST} or {end GATE}
proc scan_stop {net} {
    set stops {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend stops [list flop $inst]
            } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend stops [list end $inst]
            } elseif {$pin eq "A" && [is_scan_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $stops] != 1} { error "scan reorder: [$net getName] reaches [llength $stops] scan inputs, not one" }
    return [lindex $stops 0]
}

# Chains as the stitch left them
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        lassign [scan_stop $net] kind inst
        if {$kind eq "end"} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[$inst getName] ne "scan_out_gate_$index"} { error "scan reorder: chain $index ends at [$inst getName]" }
    lappend chains [list $flops $inst]
}

# Order by leaf
# Each chain keeps its flops, domain and ports. Its flops are grouped by the leaf net that clocks
# them, so that a flop and its scan source share a leaf buffer and the shift path needs no hold
# buffer, except where the chain moves on to the next group. The groups keep the order of their
# mean position in the chain by location, and within a group the chain goes to the nearest flop not
# yet taken.
proc leaf_order {flops start} {
    set groups {}
    set position 0
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $position]
        incr position
    }
    set ranked {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
        lappend ranked [list $leaf $mean]
    }
    set order {}
    lassign $start x y
    foreach entry [lsort -real -index 1 $ranked] {
        set left [lmap member [dict get $groups [lindex $entry 0]] { lindex $member 0 }]
        while {[llength $left]} {
            set best 0
            set best_distance 1e9
            set i 0
            foreach inst $left {
                lassign [scan_place $inst] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [scan_place $inst] x y
        }
    }
    return $order
}

# Buffers that served scan inputs alone go with their nets.
proc drop_unloaded {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_scan_buffer [$driver getInst]]} return
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# The clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set inst [[$net getFirstOutput] getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "scan reorder: no clock port within 32 cells of [$net getName]"
}

# Stitching
set listing [open $out_dir/scan_chains.txt w]
puts $listing "# Scan chains of the tce macro, written by flow/scan_reorder.tcl in the clock tree stage."
puts $listing "# Chain c runs from scan_in\[c\] to scan_out\[c\]. A flop holds the bit shifted in at scan_in"
puts $listing "# inverted when its inversion is 1. scan_out carries the last flop's QN (gated by scan_mode), so it"
puts $listing "# is inverted when the chain's length is odd."
puts $listing "chain\tposition\tclock\tflop\tinversion"
set domains {}
set index 0
set moved 0
set boundaries 0
foreach chain $chains {
    lassign $chain flops gate
    set scan_in [[[lindex $flops 0] findITerm SI] getNet]
    set order [leaf_order $flops [scan_place [[$scan_in getFirstOutput] getInst]]]
    set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]

    set old_nets [list [[[$gate findITerm A] getNet] getName]]
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    [$gate findITerm A] disconnect

    set previous $scan_in
    set previous_leaf ""
    set position 0
    foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $domains $leaf]} { dict set domains $leaf [clock_port $leaf] }
        if {[dict get $domains $leaf] ne $clock} { error "scan reorder: chain $index would cross from $clock" }
        if {$position && $leaf ne $previous_leaf} { incr boundaries }
        if {$inst ne [lindex $flops $position]} { incr moved }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_leaf $leaf
        puts $listing "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
        incr position
    }
    [$gate findITerm A] connect $previous
    foreach name [lsort -unique $old_nets] { drop_unloaded $name }
    incr index
}
close $listing
puts "scan reorder: $moved flops moved in $index chains, which change leaf $boundaries times"
