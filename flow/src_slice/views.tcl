# src_slice hand-off views of one corner (CORNER), from the routed database
source flow/src_slice/setup.tcl
source flow/src_slice/clock_lib.tcl
source flow/lib/view_limits.tcl
source flow/lib/view_arcs.tcl

read_db $build_dir/final.odb
set_dont_use $dont_use
set handoff $build_dir/handoff
file mkdir $build_dir/abstract $handoff

# Liberty and clock budget
# Both come from the SDC without its drivers, because a driver on the clock
# pin would be counted into every arc of the view and into the insertion.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $sdc_func
source $rc_script
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
limit_input_slew $build_dir/abstract/${design}_$corner.lib $input_slew_limit
clock_budget $build_dir/clock_budget_$corner.txt "budget $corner"
clock_tree_arcs $build_dir/abstract/${design}_$corner.lib

# netlist, LEF, parasitics and constraints, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
  write_verilog $handoff/$design.v
  write_sdc -no_timestamp $handoff/$design.sdc
}
file copy -force $build_dir/final.spef $handoff/${design}_$corner.spef
file copy -force $build_dir/abstract/${design}_$corner.lib $handoff/${design}_$corner.lib

# routed timing with the drivers
# A load or driver set after the parasitics is timed wrongly until they are
# read again.
unset ::views_without_drivers
read_sdc $sdc_func
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/final_paths_$corner.rpt
report_clock_skew -setup >> $build_dir/final_paths_$corner.rpt
report_clock_skew -hold >> $build_dir/final_paths_$corner.rpt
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
