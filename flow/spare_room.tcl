# Spare room: sites kept free for spare clusters from the floorplan to the end of the ECO

# Hard blockages across each RAM channel, whole rows centred the set depth below the channel's top.
# The placer refuses fixed cells under a hard blockage, so each box stops at the end caps of its
# rows. The boxes are kept in a property of the block, so that the ECO removes these and no others.
proc reserve_spare_room {channels} {
    global spare_room row_height core_y0 dbu
    if {![llength $spare_room]} { return }
    lassign $spare_room depth rows
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getBBox] }
    }
    set boxes {}
    foreach channel $channels {
        lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
        set first_row [expr {round(($y1 / double($dbu) - $depth - $rows * $row_height / 2.0 - $core_y0) / $row_height)}]
        set bottom [expr {round(($core_y0 + $first_row * $row_height) * $dbu)}]
        set top [expr {$bottom + round($rows * $row_height * $dbu)}]
        set middle [expr {($x0 + $x1) / 2}]
        foreach rect $fixed {
            if {[$rect yMax] <= $bottom || [$rect yMin] >= $top || [$rect xMax] <= $x0 || [$rect xMin] >= $x1} { continue }
            if {[$rect xMin] < $middle} {
                set x0 [expr {max($x0, [$rect xMax])}]
            } else {
                set x1 [expr {min($x1, [$rect xMin])}]
            }
        }
        odb::dbBlockage_create $block $x0 $bottom $x1 $top
        lappend boxes [list $x0 $bottom $x1 $top]
        puts [format "spare room: x %.3f to %.3f, y %.3f to %.3f um" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    }
    odb::dbStringProperty_create $block spare_room $boxes
}

# Removes the blockages named in the property. Returns 1 where there were any.
proc release_spare_room {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block spare_room]
    if {$property eq "NULL"} { return 0 }
    set boxes [$property getValue]
    set removed 0
    foreach blockage [$block getBlockages] {
        set rect [$blockage getBBox]
        if {![$blockage isSoft] && [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] in $boxes} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    odb::dbProperty_destroy $property
    if {$removed != [llength $boxes]} {
        error "spare room: $removed of [llength $boxes] blockages found"
    }
    puts "spare room: $removed blockages removed"
    return 1
}
