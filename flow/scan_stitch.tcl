# Scan chains stitched by location after the first global placement. The clock tree stage keeps
# each chain's flops and ports and orders them by leaf.
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set pin [$inst findITerm $input]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
        set net [$pin getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_master}x* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[excluded $name]} { error "scan stitch: $name is a synchronizer stage but a scan flop" }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan stitch: no clock port found behind $name" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $clock [list $name $x $y $inst]
}

# Chains per domain
# The chains are shared out by flop count, at least one a domain, and numbered from west to east
# by the mean x of each domain, since the scan pins run along the south edge in that order.
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }
set order {}
dict for {clock flops} $domains {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
    lappend order [list $clock $mean_x [llength $flops]]
}
set order [lsort -real -index 1 $order]
set shares {}
set left $scan_chains
foreach entry [lrange $order 0 end-1] {
    lassign $entry clock mean_x count
    set share [expr {max(1, round(double($scan_chains) * $count / $total))}]
    dict set shares $clock $share
    incr left -$share
}
dict set shares [lindex $order end 0] $left

# Stripes and their order
# Each domain is cut into stripes of equal flop count from west to east, one a chain. A chain
# runs north through the west half of its stripe and back south through the east half, so that
# it starts and ends near its pins on the south edge.
set chains {}
foreach entry $order {
    set clock [lindex $entry 0]
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [dict get $shares $clock]
    set size [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $size / $count}]
        set last [expr {($stripe + 1) * $size / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set north [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set south [lsort -real -decreasing -index 2 [lrange $members $half end]]
        lappend chains [list $clock [concat $north $south]]
    }
}

# Stitching
# SDFH has only QN, so each flop passes its value on inverted. The shift test needs the parity of
# every position, which the chain list records.
set listing [open $out_dir/scan_chains.txt w]
puts $listing "# Scan chains of the tce macro by location, written by flow/scan_stitch.tcl. The clock tree stage"
puts $listing "# orders them by leaf and writes its own list."
puts $listing "# Chain c runs from scan_in\[c\] to scan_out\[c\]. A flop holds the bit shifted in at scan_in"
puts $listing "# inverted when its inversion is 1. scan_out carries the last flop's QN (gated by scan_mode), so it"
puts $listing "# is inverted when the chain's length is odd."
puts $listing "chain\tposition\tclock\tflop\tinversion"
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    set position 0
    foreach flop $flops {
        lassign $flop name x y inst
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $listing "$index\t$position\t$clock\t[string map {\\ {}} $name]\t[expr {$position % 2}]"
        incr position
    }

    # scan_out is driven by a buffer from a tie cell, which now takes the last flop's output through
    # an AND with scan_mode. The gate holds scan_out low in functional use, as the RTL ties it, so
    # the port is known after reset although the last flop of a chain has no reset.
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm Y] connect $gated
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set joined 0
    while {!$joined} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan stitch: scan_out\[$index\] has no driver" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { error "scan stitch: scan_out\[$index\] is driven by [[$driver getInst] getName], not a buffer" }
        set source [[$input getNet] getFirstOutput]
        if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            $input disconnect
            $input connect $gated
            set box [[$driver getInst] getBBox]
            $gate setLocation [$box xMin] [$box yMin]
            $gate setPlacementStatus PLACED
            set joined 1
        } else {
            set net [$input getNet]
        }
    }
    puts [format "scan stitch: chain %2d on %-8s %5d flops" $index $clock [llength $flops]]
    incr index
}
close $listing

# Ties that served scan_out alone go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# scan_in buffers
# The port buffers were placed before the chains existed, so scan_in gets its own here.
read_sdc $::env(FLOW_SDC)
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set box [$port getBBox]
    insert_buffer -net [get_nets "scan_in\\\[$index\\\]"] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {[$box xMin] / double($dbu)}] 1.5] \
        -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

write_db $out_dir/stitch.odb
