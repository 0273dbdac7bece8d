# src_top functional mode, in ps and fF

# clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan is off in functional mode, so the reset synchronizers are in the path
# and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# detectors
set core [at_mean_arrival clk]
set detectors [get_ports {det_valid[*] det_data[*]}]
set_input_delay {*}$core -max 355 $detectors
set_input_delay {*}$core -min 0 $detectors

# decoder stream and feedback
set decoder_in [get_ports {out_ready fb_valid fb_data[*]}]
set_input_delay {*}$core -max 445 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set decoder_out [get_ports {out_valid out_last out_data[*] fb_ready}]
set_output_delay {*}$core -max 400 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# register port
set port_clock [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_clock -max 5000 $register_in
set_input_delay {*}$port_clock -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_clock -max 5000 $register_out
set_output_delay {*}$port_clock -min 0 $register_out

# scan chains, idle in this mode
# Chains 0 to 16 run on clk and chain 17 on reg_clk.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 444.4 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 444.4 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$port_clock -max 5000 [get_ports {scan_in[17]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$port_clock -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[17]}]

# resets
# Both resets are asynchronous at the pins. With scan off each reaches only the
# first stage of its synchronizers, so it is bounded by one core period from a
# zero input delay and has no hold check.
set resets [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core 0 $resets
set_max_delay 888.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port into the core
# reg_req reaches only its synchronizer, bounded by one core period on chip.
# The access takes reg_we, reg_addr and reg_wdata at the eighth core edge after
# the synchronizer's first stage took the request. The request arrives no
# earlier than the reg_clk edge that launched the fields, so eight core periods
# from that edge, the 5 ns port budget included, bound the fields. Hold is not
# checked across the asynchronous clocks.
set_max_delay 5888.8 -ignore_clock_latency -from [get_ports reg_req] -to [get_clocks clk]
set register_fields [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 7110.4 -ignore_clock_latency -from $register_fields -to [get_clocks clk]
set_false_path -hold -from $register_in -to [get_clocks clk]

# acknowledge back to the register port
# The acknowledge level crosses through its synchronizer, and the read data
# register holds while reg_clk takes it, two edges after it settled. One core
# period bounds both, and hold is not checked across the clocks.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# acknowledge seen by the core
# The port's synchronized acknowledge comes back into clk through a second
# synchronizer, bounded by one core period like the other direction.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# reg_ack falls with reg_rst_n through gates, with no register between them.
# One core period bounds that path on chip, inside the 5 ns output budget.
set_max_delay 5888.8 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]
