# Routing of the fix's nets alone, in a session from the patched DEF. Every other net becomes
# special with its wiring as fixed shapes. A tapped net keeps its wiring the same way, and its new
# pins form a branch net with the nearest of its old pins, whose wiring is added to it later.
source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join [file dirname [info script]] ../spares/settings.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_def $out_dir/patched.def
source $::env(STALL_PLAN)
source $platform/setRC.tcl
set block [ord::get_db_block]

set routed {}
foreach name [concat $stall_new_nets $stall_whole_nets] { dict set routed $name 1 }
set new_pins {}
foreach entry $stall_connections {
    lassign $entry inst_name pin net_name
    dict lappend new_pins $net_name [[$block findInst $inst_name] findITerm $pin]
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branch nets. An old pin that the held wiring shut in during an earlier round is not taken again.
set avoided {}
if {[file exists $out_dir/avoided_anchors.txt]} {
    set text [open $out_dir/avoided_anchors.txt]
    while {[gets $text pin] >= 0} { dict set avoided $pin 1 }
    close $text
}
set anchors {}
set branches [open $out_dir/branches.txt w]
foreach name $stall_tapped_nets {
    set net [$block findNet $name]
    set pins [dict get $new_pins $name]
    lassign [centre [lindex $pins 0]] x y
    set anchor NULL
    set best 1e18
    foreach iterm [$net getITerms] {
        if {$iterm in $pins} continue
        if {[dict exists $avoided [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} continue
        lassign [centre $iterm] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best} {
            set best $distance
            set anchor $iterm
        }
    }
    if {$anchor eq "NULL"} { error "route_held: tapped net $name has no old pin" }
    set branch [odb::dbNet_create $block ${name}__branch]
    $branch setSigType [$net getSigType]
    foreach iterm [concat [list $anchor] $pins] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set routed ${name}__branch 1
    dict set anchors [[$anchor getInst] getName]/[[$anchor getMTerm] getName] 1
    puts $branches "$name\t[[$anchor getInst] getName]/[[$anchor getMTerm] getName]\t[format %.2f [expr {$best / 1000.0}]]"
}
close $branches

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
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
puts "route_held: $held nets held, [dict size $routed] to route"

set_routing_layers -signal $spare_signal_layers -clock $spare_clock_layers
global_route -verbose

# The router's own hook folder is the spare stage's. An old pin of a branch that its net's held
# wiring shuts in goes on the avoided list for the next round; any other pin shut in stops the
# stage, and the plan takes another spare.
set ::env(FLOW_HOOK_DIR) $::env(FLOW_HOOK_DIR)/spares
if {![flow_hook held_route]} { error "route_held: no held_route hook" }
# A short or a minimum area between a tapped net and its own branch goes once the branch joins the
# net. Every other violation stops the stage.
if {[llength $blocked_pins]} {
    set text [open $out_dir/avoided_anchors.txt a]
    foreach pin $blocked_pins {
        set pin [string map {\\ {}} $pin]
        if {![dict exists $anchors $pin]} { error "route_held: pin $pin without access is no branch's old pin" }
        puts $text $pin
    }
    close $text
    puts "route_held: [llength $blocked_pins] old pins shut in, to be avoided in the next round"
} else {
    set tapped {}
    foreach name $stall_tapped_nets { dict set tapped $name 1 }
    set merged 0
    set report [open $out_dir/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {![regexp {^\s*violation type: (.*)$} $line -> type]} continue
        gets $report line
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { error "route_held: unparsed report line '$line'" }
        set nets {}
        set others 0
        foreach source $sources {
            lassign [split $source :] kind name
            if {$kind eq "net"} { dict set nets [regsub {__branch$} $name {}] 1 } else { incr others }
        }
        set net [lindex [dict keys $nets] 0]
        if {$others || [dict size $nets] != 1 || ![dict exists $tapped $net] || $type ni {Short {Min Area}}} {
            error "route_held: violation '$type' of $sources"
        }
        incr merged
    }
    close $report
    file rename -force $out_dir/route_drc.rpt $out_dir/route_held_drc.rpt
    puts "route_held: $merged violations between tapped nets and their own branches, none other"
    write_def $out_dir/routed_changed.def
}
