# Useful skew
# Registers at the end of the deepest cones take their clock later, by moving them off their leaf
# net behind delay buffers, one leaf net at a time. Each buffer is a twin of the leaf's own driver
# where that is a buffer, so the registers see the same clock slew: one pad buffer for 40 flops left
# them 66 ps at TT in run 027, over the 60 ps limit. A group moves only where the paths that its
# registers launch keep the shift with room. Hold checks at its registers that the shift breaks are
# padded by the hold repair that follows, and their count is printed here.

proc group_room {registers delay} {
    global hold_margin
    set launch 1e9
    set hold 1e9
    set pads 0
    foreach reg $registers {
        foreach pin [get_pins -quiet -of_objects $reg -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF"} { set launch [expr {min($launch, $slack)}] }
        }
        foreach pin [get_pins -quiet [get_full_name $reg]/D] {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF"} continue
            set hold [expr {min($hold, $slack)}]
            if {$slack < $delay + $hold_margin} { incr pads }
        }
    }
    return [list $launch $hold $pads]
}

foreach {pattern delay} $useful_skew_groups {
    set registers [get_cells $pattern]
    lassign [group_room $registers $delay] launch hold pads
    if {$launch < $delay + $useful_skew_room} {
        puts [format "useful skew: %s stays, launch slack %.1f ps for %.0f ps" $pattern $launch $delay]
        continue
    }
    set count [expr {max(1, int(round($delay / $pad_delay)))}]
    set by_net {}
    foreach reg $registers {
        set pin [get_pins [get_full_name $reg]/CLK]
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    dict for {net pins} $by_net {
        set driver [[[ord::get_db_block] findNet [string map {\\ {}} $net]] getFirstOutput]
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} { set master $pad_cell }
        insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell $master \
            -location [centre [$driver getInst]] -buffer_name useful_skew_buffer -net_name useful_skew
        for {set i 1} {$i < $count} {incr i} {
            set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
            insert_buffer -net [get_nets $net] -buffer_cell $master -location [centre [$driver getInst]] \
                -buffer_name useful_skew_buffer -net_name useful_skew
        }
    }
    puts [format "useful skew: %s, %d registers on %d leaf nets %d buffers later; launch slack %.1f ps, hold slack %.1f ps, %d to pad" \
        $pattern [llength $registers] [dict size $by_net] $count $launch $hold $pads]
}
detailed_placement
