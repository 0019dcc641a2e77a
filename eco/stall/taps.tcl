# Slack of each candidate tap of the stall flag fix at SS and FF, without and with its branch's load,
# on release 1.2's final database and parasitics
source [file join [file dirname [info script]] ../../flow/setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
read_spef $::env(STALL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Worst slack of every path through a net, taken at its driver, in ps
proc net_slack {driver corner kind} {
    set paths [find_timing_paths -through $driver -corner $corner -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return "inf" }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set listing [open $out_dir/taps_timed.tsv w]
puts $listing "# Candidate taps timed by eco/stall/taps.tcl: worst slack in ps through the net at SS (setup) and FF (hold), without and with the branch; lumped: setup as a lumped load less that on the parasitics"
puts $listing "function\tnet\tgate\tpin\tload_ff\tsetup\tsetup_loaded\thold\thold_loaded\tlumped\tsinks"
set candidates [open $out_dir/taps.tsv]
while {[gets $candidates line] >= 0} {
    if {[string match "#*" $line] || [string match "function\t*" $line]} continue
    lassign [split $line "\t"] function net_name gate pin reach load
    set net [get_nets $net_name]
    if {$net eq ""} { error "taps: no net $net_name" }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "taps: net $net_name has [llength $driver] drivers" }
    set sinks [expr {[llength [get_pins -of_objects $net]] - 1}]
    set setup [net_slack $driver slow max]
    set hold [net_slack $driver fast min]
    # A net load given to the timer replaces the net's parasitics and can't be taken off again. The
    # branch's effect is therefore the change between the net's own wire capacitance and that plus
    # the branch, both as loads, applied to the slack on the parasitics. The net keeps its own
    # wire capacitance as a load afterwards, which moves its slack by a fraction of a ps.
    set wire [expr {[sta::Net_wire_capacitance $net [sta::cmd_corner] max] * 1e15}]
    set_load $wire $net
    set setup_lumped [net_slack $driver slow max]
    set hold_lumped [net_slack $driver fast min]
    set_load [expr {$wire + $load}] $net
    set setup_loaded [format %.2f [expr {$setup - ($setup_lumped - [net_slack $driver slow max])}]]
    set hold_loaded [format %.2f [expr {$hold - ($hold_lumped - [net_slack $driver fast min])}]]
    set_load $wire $net
    set lumped [format %.2f [expr {$setup_lumped - $setup}]]
    puts $listing [join [list $function $net_name $gate $pin $load $setup $setup_loaded $hold $hold_loaded $lumped $sinks] "\t"]
}
close $candidates
close $listing
puts "taps: timed the candidates"
