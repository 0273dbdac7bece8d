# src_top routing: global and detailed, antennas and fill; the ECO stage follows
source flow/src_top/setup.tcl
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
top_layer_rc

# spacing of the long critical wires
if {$route_spacing_slack > 0} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set spaced [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $route_spacing_slack] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin net] eq "NULL"} {
        continue
      }
      set db_net [[ord::get_db_block] findNet [get_full_name [$pin net]]]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$db_net getTermBBox]
      if {[$box dx] + [$box dy] > [ord::microns_to_dbu $route_spacing_length]} {
        dict set spaced [$db_net getName] 1
      }
    }
  }
  create_ndr -name double_spacing -spacing "$min_layer:$max_layer *2"
  foreach name [dict keys $spaced] {
    assign_ndr -ndr double_spacing -net $name
  }
  puts "route: [dict size $spaced] nets at double spacing"
  top_layer_rc
}

# global route
# Signals and the clock use M2 to M7 (the clock M4 and up, where the tree was
# estimated), and M8 and M9 carry only the grid. The worst 10% of nets get
# their layers by resistance, as at the global route after placement.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware -verbose
estimate_parasitics -global_routing
report_stage groute_after_tree 1

# Setup is not repaired on the global routes. On top-31 that repair and the
# second global route after it put the long buffer-to-buffer wires of the
# outward controls on M2 and M3 of the column channel and the north strip,
# and routed setup fell from -10.9 ps on the first global route to -92.4 ps
# extracted. The same clock-stage database routed on its first global route
# read -20.9 ps extracted (route trial on top-31), so the ECO repairs what is
# left on the extracted parasitics.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/groute_electrical.rpt

# antennas
# The kit's technology LEF has no antenna rules, so both find nothing on
# ASAP7. They stay so that a rule added there is repaired.
repair_antennas
check_antennas -report_file $build_dir/antenna.rpt

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers violations left by the router"
write_db $build_dir/routed.odb

# fill
# Plain fillers only: decap cells placed after routing can break the spacing
# to the M1 wires beside them. Each Vt has its own implant layer, so a gap
# beside an LVT or SLVT cell needs a filler of that Vt.
set fillers {}
foreach vt $::env(VTS) {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db $build_dir/route.odb

# routed timing at SS, which the ECO stage starts from
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route 1
set handle [open $build_dir/route.metrics a]
puts $handle "router_violations $markers"
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/route_paths.rpt
