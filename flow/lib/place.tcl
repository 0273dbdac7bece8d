# Placement of a block: global placement, electrical repair, legalization
# BLOCK names the block's settings (flow/BLOCK/setup.tcl).
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

read_db $build_dir/floorplan.odb
set_dont_use $dont_use
read_sdc $sdc_func
# Scan controls are held by case analysis in each mode, which hides their nets
# from repair. They are freed here, so that scan_en gets its buffer tree and
# shift paths are timed too.
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
source $rc_script
set_routing_layers -signal $min_layer-$max_layer

# The clock gates come from the RTL. Every ICG is on the list of cells not to
# use, so repair can't resize them, and marking them dont_touch would stop the
# buffering of scan_en, which drives their test pins.
set clock_gates [lsort [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $gate}]]

# global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
write_db $build_dir/global.odb
estimate_parasitics -placement
report_stage global 1

# slew, capacitance and fanout
# Ports get buffers beside their pins, so that the budgets at the edge hold
# whatever the placer did inside.
buffer_ports
repair_design
global_connect

# legalization
detailed_placement
check_placement -verbose
check_supplies
if {[lsort [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $gate}]] ne $clock_gates} {
  error "check: the clock gates changed during placement"
}
puts "check: [llength $clock_gates] clock gates kept"

estimate_parasitics -placement
report_stage placed 1
write_db $build_dir/placed.odb

# placed timing
report_checks -path_delay max -group_path_count 20 -format summary > $build_dir/placed_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $build_dir/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/placed_electrical.rpt
