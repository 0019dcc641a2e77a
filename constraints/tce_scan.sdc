# Scan ports, shared by every mode. Times in ps.

# Chain 0 carries the apb_pclk flops and chains 1 to 15 the clk flops, as the stitching numbers the
# chains from west to east, so no chain crosses domains.
set scan_apb_in [get_ports {scan_in[0]}]
set scan_apb_out [get_ports {scan_out[0]}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay {*}$core_side -max 2000.0 $scan_core_in
set_input_delay {*}$core_side -min 0.0 $scan_core_in
set_output_delay {*}$core_side -max 2000.0 $scan_core_out
set_output_delay {*}$core_side -min 0.0 $scan_core_out
set_input_delay {*}$apb_side -max 2000.0 $scan_apb_in
set_input_delay {*}$apb_side -min 0.0 $scan_apb_in
set_output_delay {*}$apb_side -max 2000.0 $scan_apb_out
set_output_delay {*}$apb_side -min 0.0 $scan_apb_out
