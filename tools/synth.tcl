# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Libraries in the Makefile's order: cells first, since the first sets the units, then the RAMs
foreach lib $::env(FLOW_LIBERTY) {
    read_liberty $lib
}
set_thread_count $threads

# Cells
# DFFHQx4 has no scan twin, and the scan swap after the floorplan expects DFFHQN flops alone.
# Scan flops, asynchronous flops, latches and further clock gates are left to the later steps.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers stay as written, by name and polarity, for the RTL check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules give the cell count of each unit, for a report only: the flow takes the flat build,
# whose names the constraints use.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

read_rtl -top tce {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# A price on power keeps leakage-hungry SLVT cells to about a fifth of the netlist, which leaves
# room for repair under the specification's 32%. Clock gates stay those that the RTL places.
set_clock_gating -off
synthesize -power 0.5 -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/tce.v
