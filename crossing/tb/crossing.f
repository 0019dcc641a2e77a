// Register crossing testbench, with the RTL taken from the folder named by TCE_RTL
$TCE_RTL/tce_pkg.sv
$TCE_RTL/tce_sync.sv
$TCE_RTL/tce_reset_sync.sv
$TCE_RTL/tce_clock_gate.sv
$TCE_RTL/tce_regs.sv
../../tb/models/ICGx1_ASAP7_75t_L.sv
crossing_tb.sv
