# Stall flag fix on release 1.2's final database: the planned spares are reconnected, and no cell
# is added, moved or resized
source [file join [file dirname [info script]] ../../flow/setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
source $::env(STALL_PLAN)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

foreach entry $stall_cells {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "stall: no spare $name of $master" }
}
foreach name $stall_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "stall: net $name exists already" }
    odb::dbNet_create $block $name
}

# Each planned pin leaves its net and joins the planned one. The spares are dont_touch, which the
# change lifts for the moment.
foreach entry $stall_connections {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "stall: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} { error "stall: no pin $inst_name/$pin or net $net_name" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach touched [list [$iterm getNet] $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} { error "stall: net [$touched getName] is dont_touch" }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# A net that lost a pin loses its wiring, which reached that pin. A tapped net keeps its wiring:
# only the branch to its new pin is routed.
foreach name $stall_whole_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "stall: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name $stall_tapped_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "stall: tapped net $name has no wiring" }
}
check_placement -verbose
if {[llength [$block getInsts]] != $start_cells} { error "stall: the cell count changed" }
puts "stall: [llength $stall_connections] pins connected, [llength $stall_new_nets] new nets,\
    [llength $stall_tapped_nets] tapped, [llength $stall_whole_nets] to route whole"
write_def $out_dir/patched.def
write_db $out_dir/patched.odb
