# src_top global route, with its congestion map
source flow/src_top/setup.tcl
source flow/lib/report.tcl

read_db $build_dir/placed.odb
write_def $build_dir/placed.def
read_sdc $sdc_func
source $rc_script

# layers
# Signals and the clock use M2 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Overflow stops the stage, since global_route fails when congestion remains.
# The top's one-cycle wires across the die are its critical nets, and M2 and
# M3 have about four times the resistance of M6 and M7, so the worst 10% of
# nets get their layers by resistance.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/groute_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware -verbose

estimate_parasitics -global_routing
report_stage groute 1
write_db $build_dir/groute.odb

# timing at global route
report_checks -path_delay max -group_path_count 20 -format summary > $build_dir/groute_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $build_dir/groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/groute_electrical.rpt

# congestion map
# The heat map is filled only in a session with the GUI (offscreen will do).
set handle [open $build_dir/groute_macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
close $handle
gui::dump_heatmap Routing $build_dir/groute_heatmap.csv
exit
