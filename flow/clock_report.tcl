# Clock arrival at every register and RAM clock pin, for scripts/check_clock.py

# Registers next to the ports: those reached from a data input, or reaching an output, through
# logic alone. The walk goes by the database's nets, so it needs no timing.
proc port_registers {} {
    set block [ord::get_db_block]
    set skip {clk apb_pclk rst_n apb_presetn scan_en scan_mode}
    set found {}
    set seen {}
    set queue {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] ne "SIGNAL" || $name in $skip || [string match scan_* $name]} continue
        lappend queue [list [$port getNet] [$port getIoType]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net direction
        if {$net eq "NULL" || [dict exists $seen [$net getId],$direction]} continue
        dict set seen [$net getId],$direction 1
        if {$direction eq "INPUT"} {
            set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        } else {
            set driver [$net getFirstOutput]
            set pins [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach iterm $pins {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                dict set found [string map {\\ {}} [$inst getName]] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                if {$direction eq "INPUT" && [$other isOutputSignal]} {
                    lappend queue [list [$other getNet] INPUT]
                } elseif {$direction ne "INPUT" && [$other isInputSignal]} {
                    lappend queue [list [$other getNet] OUTPUT]
                }
            }
        }
    }
    return $found
}

# One line a clock pin: the clock, the pin, register or macro, whether it is a port register, and
# its latency at the corner, midway between early and late, in ps
proc write_clock_arrivals {file corner} {
    set ports [port_registers]
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set out [open $file w]
    puts $out "# Clock arrivals at corner $corner, written by flow/clock_report.tcl"
    puts $out "clock\tpin\tkind\tport\tarrival_ps"
    foreach clock {clk apb_pclk} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} continue
            set name [get_full_name $cell]
            set kind [expr {[string match fake* $master] ? "macro" : "register"}]
            with_output_to_variable text [concat report_arrival $scene -digits 3 [list $pin]]
            if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
                error "clock report: no rising arrival of $clock at [get_full_name $pin]: $text"
            }
            set port [dict exists $ports $name]
            puts $out [format "%s\t%s\t%s\t%d\t%.3f" $clock [get_full_name $pin] $kind $port [expr {($early + $late) / 2.0}]]
        }
    }
    close $out
}
