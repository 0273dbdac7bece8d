# src_top scan shift mode, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift holds scan_mode and scan_en at 1, so every flop takes its scan input,
# the clock gates are open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held high during shift (the interface's scan section),
# since with the synchronizers bypassed a low reset would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core chains and the core's data ports
set core [at_mean_arrival clk]
set core_in [get_ports {det_valid[*] det_data[*] out_ready fb_valid fb_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_out [get_ports {out_valid out_last out_data[*] fb_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register port chain and ports
set port_clock [at_mean_arrival reg_clk]
set port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[17]}]
set port_out [get_ports {reg_ack reg_rdata[*] scan_out[17]}]
set_input_delay {*}$port_clock -max 5000 $port_in
set_input_delay {*}$port_clock -min 0 $port_in
set_output_delay {*}$port_clock -max 5000 $port_out
set_output_delay {*}$port_clock -min 0 $port_out

# register port crossings
# The chains never cross between the clocks, and the synchronizers' functional
# inputs are not selected during shift. One shift period bounds what remains,
# and hold is not checked across the asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
