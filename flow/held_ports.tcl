# Drive of the nets that the functional constraints hold constant
# The repairs take no notice of a net under case analysis, yet flat timing carries its slew into
# the gates that it reaches, where a slow edge on an off-path input lengthens the arc on the path.
# For each port that the settings name, with a slew limit in ps, the buffer that the port drives
# becomes the smallest of the ladder below whose slowest load sees at most that slew, measured with
# the port set free. The port's held value is read from the functional constraints. Returns the
# number of buffers resized; the caller legalizes and routes them.
proc drive_held_ports {limits sdc_file} {
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    set handle [open $sdc_file]
    set sdc [read $handle]
    close $handle
    set resized 0
    foreach {name limit} $limits {
        if {![regexp -line "^\\s*set_case_analysis (\[01\]) \\\[get_ports $name\\\]" $sdc -> value]} {
            error "held ports: $name is not held by set_case_analysis in $sdc_file"
        }
        set port [get_ports $name]
        set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "held ports: $name drives [llength $loads] pins, not one port buffer"
        }
        set buffer [get_cells -of_objects $loads]
        set master [get_property $buffer ref_name]
        if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            error "held ports: $name drives $master, not a buffer"
        }
        set step [lsearch -exact $ladder $size]
        if {$step < 0} { error "held ports: $master of $name is not on the ladder" }
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        unset_case_analysis $port
        set slew [held_net_slew $net]
        set before $slew
        while {$slew > $limit && $step < [llength $ladder] - 1} {
            incr step
            replace_cell $buffer [lindex $ladder $step]_$flavour
            set slew [held_net_slew $net]
        }
        set_case_analysis $value $port
        set now [get_property $buffer ref_name]
        if {$now ne $master} { incr resized }
        puts [format "held ports: %s (held at %s) %s %.1f ps -> %s %.1f ps at the slowest of %d loads, limit %.1f ps" \
            $name $value $master $before $now $slew [llength [get_pins -of_objects $net -filter "direction == input"]] $limit]
        if {$slew > $limit} { error "held ports: $name stays at $slew ps with the ladder's largest buffer" }
    }
    return $resized
}

proc held_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
