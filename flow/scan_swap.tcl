# Scan swap: every flop but the synchronizer stages becomes its scan twin, so that placement and its
# timing see the scan flops. Chains are stitched after the first global placement.
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# The synchronizer stages stay plain flops: a scan multiplexer between the two stages would take
# settling time from the first stage's output, which is the whole point of the second.
proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The ASAP7 scan flop SDFH stores D when SE is low and has only QN, like the DFFHQN it replaces,
# so the function and polarity of every flop stay as synthesized. Its drive follows the flop's.
# The instance is made anew under its old name, since the masters differ in pins. SI stays open
# until the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster ${scan_flop_master}x${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
read_sdc $::env(FLOW_SDC)
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"

# Stitching list: each scan flop with the clock that reaches it
set listing [open $out_dir/scan_flops.txt w]
foreach clock {clk apb_pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[string match ${scan_flop_master}x* [get_property $cell ref_name]]} {
            puts $listing "$clock $name"
        }
    }
}
close $listing

write_db $out_dir/scan.odb
