# src_top hand-off views and routed timing of one corner (CORNER)
source flow/src_top/setup.tcl
source flow/src_top/clock_lib.tcl
source flow/lib/view_limits.tcl
source flow/lib/view_arcs.tcl

read_db $build_dir/final.odb
set_dont_use $dont_use
set handoff $build_dir/handoff
file mkdir $handoff

set ::clock_tree_built 1
top_layer_rc

# Liberty
# It is written from a copy of the SDC without its drivers, because a driver
# on the clock pin would be counted into every arc of the view and into the
# insertion. The constraints and parasitics are then read again in full for
# the reports.
set handle [open $sdc_func]
set lines [lmap line [split [read $handle] "\n"] {expr {[string match set_driving_cell* [string trim $line]] ? [continue] : $line}}]
close $handle
set driverless $build_dir/views_${corner}_without_drivers.sdc
set handle [open $driverless w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $driverless
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
limit_input_slew $handoff/${design}_$corner.lib $input_slew_limit
clock_tree_arcs $handoff/${design}_$corner.lib

read_sdc $sdc_func
read_spef $build_dir/final.spef

# netlist, LEF and constraints, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
  write_sdc -no_timestamp $handoff/$design.sdc
}
file copy -force $build_dir/final.spef $handoff/${design}_$corner.spef

# routed timing
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build_dir/final_paths_$corner.rpt
report_clock_skew -setup >> $build_dir/final_paths_$corner.rpt
report_clock_skew -hold >> $build_dir/final_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical_$corner.rpt
set handle [open $build_dir/final_timing_$corner.txt w]
foreach {figure value} [list \
    setup_wns_ps [sta::worst_slack -max] \
    setup_tns_ps [sta::total_negative_slack -max] \
    hold_wns_ps [sta::worst_slack -min] \
    hold_tns_ps [sta::total_negative_slack -min]] {
  puts $handle [format "%s %.1f" $figure $value]
  puts [format "timing $corner: %s %.1f" $figure $value]
}
close $handle

# insertion at this corner, to the slice pins and the top's flops
set slices [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq "src_slice" ? $inst : [continue]}}]
set handle [open $build_dir/final_clock_$corner.txt w]
puts $handle "group pins min_ps max_ps mean_ps"
foreach {group pins} [list slice_pins [lmap inst $slices {get_pins [$inst getName]/clk}] \
    clk_flops [register_clock_pins clk] reg_clk_flops [register_clock_pins reg_clk]] {
  lassign [arrival $pins late] low high mean
  lassign [arrival $pins early] early_low early_high early_mean
  puts $handle [format "%s %d %.1f %.1f %.1f" $group [llength $pins] $early_low $high [expr {($mean + $early_mean) / 2}]]
}
close $handle
