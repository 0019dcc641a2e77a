[tasks]
prove
trace
cover

[options]
prove: mode prove
prove: depth 8
trace: mode bmc
trace: depth 80
cover: mode cover
cover: depth 60
# The egress runs on a gated clock, so each clk cycle takes two solver steps.
multiclock on
timeout 300

[engines]
prove: smtbmc yices
trace: abc bmc3
cover: smtbmc yices

[script]
prove: read_slang -D STRENGTHEN --top stall_miter -f sources.f
trace: read_slang -D FUNCTIONAL --top stall_miter -f sources.f
cover: read_slang -D FUNCTIONAL -D COVER --top stall_miter -f sources.f
prep -top stall_miter

[file sources.f]
tce_pkg.sv
tce_reset_sync.sv
ICGx1_ASAP7_75t_L.sv
tce_clock_gate.sv
tce_pack.sv
tce_egress.sv
tce_ingress.sv
tce_stall_flag.sv
tce_ingress_mutant.sv
tce_stall_flag_mutant.sv
stall_miter.sv

[files]
tce_pkg.sv design/tce_pkg.sv
tce_reset_sync.sv design/tce_reset_sync.sv
tce_clock_gate.sv design/tce_clock_gate.sv
tce_pack.sv design/tce_pack.sv
tce_egress.sv design/tce_egress.sv
tce_ingress.sv design/tce_ingress.sv
tce_stall_flag.sv design/tce_stall_flag.sv
tce_ingress_mutant.sv mutant/tce_ingress.sv
tce_stall_flag_mutant.sv mutant/tce_stall_flag.sv
ICGx1_ASAP7_75t_L.sv design/ICGx1_ASAP7_75t_L.sv
stall_miter.sv stall_miter.sv
