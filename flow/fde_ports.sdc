# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is typical only, so its arcs carry twice the standard derate
foreach sram {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# engine, south edge
set engine_inputs [get_ports {eng_bin_valid eng_bin_first eng_bin_data[*] eng_prod_ready eng_time_valid eng_time_first eng_time_data[*]}]
set engine_outputs [get_ports {eng_bin_ready eng_prod_valid eng_prod_first eng_prod_data[*] eng_time_ready}]
set_input_delay {*}$compute -min 0 $engine_inputs
set_input_delay {*}$compute -max 360 $engine_inputs
set_output_delay {*}$compute -min 0 $engine_outputs
set_output_delay {*}$compute -max 360 $engine_outputs

# decoder, north edge
set_input_delay {*}$compute -min 0 [get_ports dec_ready]
set_input_delay {*}$compute -max 360 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_first dec_llr[*]}]
set_output_delay {*}$compute -min 0 $decoder_outputs
set_output_delay {*}$compute -max 360 $decoder_outputs

# estimator, west edge
set estimator_inputs [get_ports {est_valid est_first est_data[*]}]
set_input_delay {*}$compute -min 0 $estimator_inputs
set_input_delay {*}$compute -max 440 $estimator_inputs
set_output_delay {*}$compute -min 0 [get_ports est_ready]
set_output_delay {*}$compute -max 440 [get_ports est_ready]

# register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -min 0 $register_inputs
set_input_delay {*}$register -max 2500 $register_inputs
set_output_delay {*}$register -min 0 $register_outputs
set_output_delay {*}$register -max 2500 $register_outputs

# scan, east edge
# chain 15 starts with clk flops and ends with the clk_reg flops, the other chains hold clk flops alone
set compute_scan_inputs [get_ports {scan_in[*]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_input_delay {*}$compute -max 300 $compute_scan_inputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_output_delay {*}$compute -max 300 $compute_scan_outputs
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$register -max 300 [get_ports {scan_out[15]}]

# resets
# rst_n and rst_reg_n are asynchronous and enter only the first stage of their synchronizers. Each is launched by
# its own clock so that the path is timed, bounded to one compute period, and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
