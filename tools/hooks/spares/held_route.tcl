# Detailed routing of the spare nets alone. The router stops with DRT-0073 when held wiring shuts in
# a pin, after a DRT-0074 warning that names each such pin: those go to ::blocked_pins, so that the
# stage can move their cells and route again.
set ::blocked_pins {}
if {[catch {tee -variable ::held_route_log \
        [list detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 0 -verbose 1]} message]} {
    foreach {- pin} [regexp -all -inline {No access point for (\S+) \(} $::held_route_log] { lappend ::blocked_pins $pin }
    if {![llength $::blocked_pins]} { error $message }
}
