# Spare cells on release 1.1's final database: placement and connections
source [file join [file dirname [info script]] ../../flow/setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
source $::env(SPARES_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]

remove_fillers
set start_cells [llength [$block getInsts]]

# Cells in the sites that the plan took from fill, each cell already legal, so no start cell moves
foreach entry $spare_cells {
    lassign $entry name master_name function cluster x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$function in {tielo tiehi}} {
        set net [odb::dbNet_create $block spare_${cluster}_${function}_net]
        [$inst findITerm [expr {$function eq "tiehi" ? "H" : "L"}]] connect $net
    }
}

# Inputs on the cluster's ties
set changed {}
foreach entry $spare_ties {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "spares: no tie net $net_name" }
    [[$block findInst $name] findITerm $pin] connect $net
    dict set changed $net_name 1
}

# Spare flops on their planned clock leaves and scan enables
foreach entry $spare_joins {
    lassign $entry name leaf_name enable_name gate
    set inst [$block findInst $name]
    foreach {pin net_name} [list CLK $leaf_name SE $enable_name] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "spares: no net $net_name for $name/$pin" }
        [$inst findITerm $pin] connect $net
        dict set changed $net_name 1
    }
}
global_connect
foreach entry $spare_cells {
    [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
check_placement -verbose
puts "spares: [expr {[llength [$block getInsts]] - $start_cells}] cells added to $start_cells, [dict size $changed] nets to route"

# Nets to route lose their wires. Every other net keeps its wiring.
set listing [open $out_dir/changed_nets.txt w]
foreach net_name [lsort [dict keys $changed]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $listing $net_name
}
close $listing
write_def $out_dir/patched.def
write_db $out_dir/patched.odb
