# src_slice routing: global and detailed, antennas, fill, final database
source flow/src_slice/setup.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

read_db $build_dir/cts.odb
# Cells are mirrored here, in a fresh session, and not at the end of the
# stage before. There, after the repairs, optimize_mirroring flipped one cell
# of 8,226 differently from run to run on an equal database (the slice's
# clock stage, 6 threads); from the saved database it gives one result.
optimize_mirroring
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script

# global route
# The router keeps a quarter of every layer free for detailed routing, as the
# platform does. Clock nets stay on M4 and up, where the tree was estimated.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute 1
write_db $build_dir/groute.odb

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7. It stays in the flow so that a rule added there is repaired.
check_antennas -report_file $build_dir/antenna.rpt

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers violations left by the router"
write_db $build_dir/route.odb

report_stage route

# fill
# Plain fillers only: decap cells placed after routing can break the spacing
# to the M1 wires beside them.
# Rows hold cells of all three Vt implants, and each takes fillers of its own.
set fillers {}
foreach vt $::env(VTS) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# parasitics for the views
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
