# Worst slack through each net that the stall flag fix changes, and at the pins of its flops and of
# the start flops after its scan links, at one corner and in one mode
source [file join [file dirname [info script]] ../../flow/setup.tcl]
read_db $::env(FLOW_STAGE_IN)
read_spef $::env(STALL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set corner $::env(STALL_CORNER)
set kind [expr {$corner eq "slow" ? "max" : "min"}]

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay $::kind -group_path_count 1]
    if {![llength $paths]} { return "-" }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(STALL_SLACK) w]
puts $out "# Worst [expr {$kind eq "max" ? "setup" : "hold"}] slack in ps at the $corner corner, written by eco/stall/slack.tcl"
puts $out "kind\tname\tslack"
set text [open $::env(STALL_OBJECTS)]
while {[gets $text line] >= 0} {
    lassign [split $line "\t"] type name
    if {$type eq "net"} {
        set net [get_nets -quiet $name]
        set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
        set slack [expr {$driver eq "" ? "absent" : [worst -through $driver]}]
    } else {
        set pin [get_pins -quiet $name]
        set slack [expr {$pin eq "" ? "absent" : [worst -to $pin]}]
    }
    puts $out "$type\t$name\t$slack"
}
close $text
close $out
