# Global placement at SS under the functional constraints
source [file join [file dirname [info script]] setup.tcl]
set out_dir $::env(FLOW_STAGE_DIR)
read_db $::env(FLOW_STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
# Repairs keep each cell's threshold voltage, so the share of SLVT cells stays where synthesis set it,
# under the specification's limit.
set_opt_config -keep_sizing_vt [expr {"global_place" ni $vt_swap_stages}]

# Port buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

write_db $out_dir/global_place.odb
