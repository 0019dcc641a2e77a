# Routing of the spare nets and joined nets alone, in a session from the patched DEF. Every other
# net becomes special with its wiring as fixed shapes, since the router otherwise reroutes
# neighbours and clock trunks to clear its own violations.
source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_def $out_dir/patched.def
source $platform/setRC.tcl
set block [ord::get_db_block]

set changed {}
set text [open $out_dir/changed_nets.txt]
while {[gets $text name] >= 0} { dict set changed $name 1 }
close $text

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "route_held: [$net getName] holds a via that is not a technology via" }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route_held: $held nets held, [dict size $changed] to route"

# The spare nets and joins take the layers of the release's own nets.
set_routing_layers -signal $spare_signal_layers -clock $spare_clock_layers
global_route -verbose

# Cells whose pins the held wiring shuts in, and cells next to a violation that the router could not
# clear against held wiring, are listed for the plan to move, and the stage runs again.
# The stage's hooks stand in a folder of their own, since the release stages take every hook of the
# main folder as an input.
set ::env(FLOW_HOOK_DIR) $::env(FLOW_HOOK_DIR)/spares
if {![flow_hook held_route]} { error "route_held: no held_route hook" }
set moved {}
foreach pin $blocked_pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} { error "route_held: start pin $pin has no access" }
    dict set moved [$inst getName] $inst
}

proc nearest_spare {net x y} {
    set best NULL
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set violations 0
if {![llength $blocked_pins]} {
    set report [open $out_dir/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
            gets $report line
            if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { error "route_held: unparsed report line '$line'" }
            gets $report line
            if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} { error "route_held: unparsed report line '$line'" }
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set found NULL
            foreach source $sources {
                lassign [split $source :] kind name
                if {$kind eq "inst" && [string match spare_* $name]} { set found [$block findInst $name] }
            }
            foreach source $sources {
                lassign [split $source :] kind name
                if {$found eq "NULL" && $kind eq "net" && [dict exists $changed $name]} {
                    set found [nearest_spare [$block findNet $name] $x $y]
                }
            }
            if {$found eq "NULL"} { error "route_held: a violation at $x $y touches no spare or changed net: $sources" }
            dict set moved [$found getName] $found
        }
    }
    close $report
}

set listing [open $out_dir/blocked_cells.txt w]
foreach name [lsort [dict keys $moved]] {
    set inst [dict get $moved $name]
    lassign [$inst getLocation] x y
    puts $listing "$name\t[[$inst getMaster] getName]\t$x\t$y"
}
close $listing
if {[dict size $moved]} {
    puts "route_held: [llength $blocked_pins] spare pins shut in and $violations violations, [dict size $moved] spares to move"
} else {
    write_def $out_dir/routed_changed.def
}
