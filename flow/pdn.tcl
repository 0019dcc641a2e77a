# Power grid: M1 and M2 rails, M5 and M6 straps, an M7, M8 and M9 mesh with the block's pins on M9
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# Each M8 strap is centred in a gap between two M6 pairs. They run at half the mesh pitch, since
# the current from M9 reaches M7 only where an M8 strap crosses it, and M7 is thin.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 4 - $mesh_width}] \
    -pitch [expr {$mesh_pitch / 2}] -offset 3.405
set m9_offset 2.0
set m9_pair_step [expr {$mesh_width + 1.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset $m9_offset
# M7 straps lie under the M9 straps, at M7's widest allowed width. A via stack straight from M6 to
# M9 lands on M7 as wide as an M9 strap, over M7's 640 nm limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m9_pair_step - 0.544}] -pitch $mesh_pitch \
    -offset [expr {$m9_offset + $mesh_width / 2 - 0.272}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches on the upper vias meet the kit's via spacing (V6 and V7 45 nm, V8 57 nm), which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# RAM grids
# M5 straps cross every RAM to reach its M4 supply pins and meet the core's M6 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [join $macro_masters |] -halo $macro_halo
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 3.0 -offset 0.500
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

file delete -force $out_dir/pdn_failed_vias.rpt
pdngen -failed_via_report $out_dir/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
