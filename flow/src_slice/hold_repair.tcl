# src_slice hold repair on the routed database, with the slow and fast corners
#
# The clock stage repairs hold on the placement estimate, which reads the
# short data nets slower than extraction does at FF. On slice-27 the worst
# routed hold at FF was 8.5 ps where the estimate had 19.3 ps (store write
# data, the flop's output at 45.0 ps on 7.2 fF estimated against 38.6 ps on
# 4.3 fF extracted). A larger margin there buffered twice as many endpoints
# and ran out of buffers at 25 ps, so the few endpoints left under the
# margin are repaired here, on the extracted parasitics, and only what
# changed is routed again.

set setup_script flow/src_slice/setup.tcl
source flow/lib/two_corners.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

read_db $build_dir/final.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "hold_repair: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
if {$routed_hold_margin == 0 || $hold_before >= $routed_hold_margin} {
  puts "hold_repair: nothing to repair"
  exit
}

# repair
set block [ord::get_db_block]
remove_fillers
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 2
puts "hold_repair: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets with a new, resized or moved cell
set rerouted 0
foreach net [$block getNets] {
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $places_before $name]
        || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set changed 1
      break
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "hold_repair: $rerouted nets to route again"
global_route -end_incremental

# route and fill
detailed_route -output_drc $build_dir/hold_repair_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "hold_repair: $markers violations left by the router"
fill_and_check

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
puts [format "hold_repair: setup WNS %.1f ps (was %.1f), hold WNS %.1f ps (was %.1f)" \
  [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $hold_before]
report_stage hold_repair 1
set handle [open $build_dir/hold_repair.metrics a]
puts $handle "router_violations $markers"
puts $handle [format "hold_before_ps %.1f" $hold_before]
close $handle
