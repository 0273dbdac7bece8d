# src_slice scan shift mode, in ps and fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store and deskew macros have a typical view only, so they carry twice
# the derate of the cells.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Shift mode: every flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The timing views for the top are written with ::views_without_drivers set,
# because a driver on the clock pin would be counted into every arc of a view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# detector bus, from the top's input stations
set detectors [get_ports {det_valid[*] det_data[*]}]
set_input_delay {*}$core -max 625 $detectors
set_input_delay {*}$core -min 20 $detectors

# decoder bus, to the top's output buffer
set decoder [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -max 625 $decoder
set_output_delay {*}$core -min 0 $decoder

# control, settings and weights from the top's control stations
set controls [get_ports {rst_n ctl_* cfg_* wt_*}]
set_input_delay {*}$core -max 625 $controls
set_input_delay {*}$core -min 20 $controls

# status select, which steers a read mux ahead of its register in one cycle
set_input_delay {*}$core -max 500 [get_ports {st_sel[*]}]
set_input_delay {*}$core -min 20 [get_ports {st_sel[*]}]

# counts and status to the top's control stations
set status [get_ports {st_data[*] st_full st_busy st_short[*]}]
set_output_delay {*}$core -max 610 $status
set_output_delay {*}$core -min 0 $status

# neighbor flags, one register in each slice and a channel between them
set neighbor_in [get_ports {nb_lo_in[*] nb_hi_in[*]}]
set_input_delay {*}$core -max 480 $neighbor_in
set_input_delay {*}$core -min 20 $neighbor_in
set neighbor_out [get_ports {nb_lo_out[*] nb_hi_out[*]}]
set_output_delay {*}$core -max 480 $neighbor_out
set_output_delay {*}$core -min -20 $neighbor_out

# scan chains, from and to the top's pins
# The top takes half the shift period at its own pins and 1 ns more for its
# wires to the slice (up to 177 ps at SS in top-31).
set_input_delay {*}$core -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
