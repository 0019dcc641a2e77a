# Setup and hold of a final layout under other constraints, on the flow's own SPEF
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(FLOW_STAGE_IN)
read_spef [file rootname $::env(FLOW_STAGE_IN)].spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set period [get_property [get_clocks clk] period]
puts [format "slack_at: clk at %.1f ps, setup %.1f ps, TNS %.1f ps, hold %.1f ps (%s)" $period \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [file tail $::env(FLOW_SDC)]]
report_checks -path_delay max -path_group clk -format end -group_path_count 5 -digits 1
