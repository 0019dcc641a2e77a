# Port drive, load and budgets, shared by every mode. Times in ps, capacitance in fF.

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The RAMs have a typical view only, so their arcs and checks carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival apb_pclk]

# Pixel and history ingress
set ingress_in [get_ports {pix_tdata* pix_tuser* pix_tlast pix_tvalid hist_tdata* hist_tlast hist_tvalid}]
set ingress_out [get_ports {pix_tready hist_tready}]
set_input_delay {*}$core_side -max 270.0 $ingress_in
set_input_delay {*}$core_side -min 0.0 $ingress_in
set_output_delay {*}$core_side -max 270.0 $ingress_out
set_output_delay {*}$core_side -min 0.0 $ingress_out

# Egress
set egress_in [get_ports enc_tready]
set egress_out [get_ports {enc_tdata* enc_tuser* enc_tlast enc_tvalid}]
set_input_delay {*}$core_side -max 300.0 $egress_in
set_input_delay {*}$core_side -min 0.0 $egress_in
set_output_delay {*}$core_side -max 300.0 $egress_out
set_output_delay {*}$core_side -min 0.0 $egress_out

# Frame sideband
set_input_delay {*}$core_side -max 240.0 [get_ports frame_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports frame_in*]
set_output_delay {*}$core_side -max 240.0 [get_ports frame_out*]
set_output_delay {*}$core_side -min 0.0 [get_ports frame_out*]

# APB
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 2000.0 $apb_in
set_input_delay {*}$apb_side -min 0.0 $apb_in
set_output_delay {*}$apb_side -max 2000.0 $apb_out
set_output_delay {*}$apb_side -min 0.0 $apb_out
