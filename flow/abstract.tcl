# LEF abstract of the routed macro
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)
