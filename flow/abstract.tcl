# LEF abstract of the routed macro, from its final DEF
source [file join [file dirname [info script]] setup.tcl]
read_def $::env(FLOW_STAGE_IN)
set db [ord::get_db]
set tech [$db getTech]
set die [[ord::get_db_block] getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The writer closes every layer in use over the whole die, pins included, and on M9 that buries
# the supply pins. Its abstract is read back and copied, pins alone, into a macro of a library of
# its own, which then gets obstructions drawn afresh: a master read from LEF can't lose its own.
set raw [file rootname $::env(FLOW_VIEW)]_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
read_lef $raw
set written [[lindex [$db getLibs] end] findMaster tce]
set layers [lsort -unique [lmap box [$written getObstructions] { [$box getTechLayer] getName }]]

set lib [odb::dbLib_create $db tce_abstract $tech]
set master [odb::dbMaster_create $lib tce]
$master setType BLOCK
$master setWidth [$written getWidth]
$master setHeight [$written getHeight]
$master setOrigin 0 0
foreach mterm [$written getMTerms] {
    set copy [odb::dbMTerm_create $master [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
        set pin [odb::dbMPin_create $copy]
        foreach box [$mpin getGeometry] {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# The die less a notch around each pin, as rectangles: one per gap between notches in each band
# of x that the notches' edges bound
proc open_die {die_box notches} {
    lassign $die_box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach notch $notches { lappend edges [lindex $notch 0] [lindex $notch 2] }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach notch $notches {
            lassign $notch nx0 ny0 nx1 ny1
            if {$nx0 <= $left && $nx1 >= $right} { lappend spans [list $ny0 $ny1] }
        }
        set y $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$bottom > $y} { lappend rects [list $left $y $right $bottom] }
            set y [expr {max($y, $top)}]
        }
        if {$y < $y1} { lappend rects [list $left $y $right $y1] }
    }
    return $rects
}

# Signal layers: closed but for each pin and the widest spacing of its layer around it, so that
# a wire of the parent can reach the pin from outside
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set margin [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set margin [expr {max($margin, [$layer findV55Spacing [$die dy] [$die dy]])}]
    }
    set notches {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                lappend notches [list [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
                    [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]]
            }
        }
    }
    set rects [open_die $die_box $notches]
    foreach rect $rects { odb::dbBox_create $master $layer {*}$rect }
    puts "abstract: $name closed in [llength $rects] rectangles around [llength $notches] pin shapes"
}

# M8 carries the grid's straps across the whole die and stays closed. M9 holds the supply pins
# alone, so it gets no obstruction. The implant layers stay closed over the die.
foreach name $layers {
    if {$name in {M1 M2 M3 M4 M5 M6 M7 M9}} continue
    odb::dbBox_create $master [$tech findLayer $name] {*}$die_box
}
$master setFrozen
odb::write_macro_lef $lib $::env(FLOW_VIEW)
file delete $raw
