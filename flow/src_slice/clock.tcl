# src_slice clock tree and timing repair, with the slow and fast corners loaded

# Repair needs both corners in one session. setup.tcl reads the SS views
# without a corner, which a session with corners refuses, so here they are
# read for the slow corner.
define_corners slow fast
rename read_liberty read_liberty_plain
proc read_liberty {args} {
  read_liberty_plain -corner slow {*}$args
}
source flow/src_slice/setup.tcl
rename read_liberty {}
rename read_liberty_plain read_liberty
foreach vt $::env(VTS) {
  foreach lib [lsort [glob $::env(KIT)/lib/asap7sc7p5t_*_${vt}VT_FF.lib]] {
    read_liberty -corner fast $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/src_slice/clock_lib.tcl

read_db $build_dir/scan.odb
set_dont_use $dont_use
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
source $rc_script
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The platform's clock wire estimate is 51 ohm/um, about a thin layer's. The
# tree's long wires go on M5 and up, so it is estimated as M5.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, with an
# arrival far from their registers'. Their pins are taken off here and hung
# on the register tree once it is built, each store behind its own gate.
set block [ord::get_db_block]
set macro_pins {}
set store_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      lappend store_gates [list $gate $net $iterm]
      [$gate findITerm CLK] disconnect
    }
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $macro_pins] macro clock pins and [llength $store_gates] store gates off the tree"

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
write_db $build_dir/tree.odb

# macro clock pins back on the register tree
# Each macro takes the place of a leaf buffer of the free-running clock. It
# gets a buffer of its own beside its clock pin (a store: its own gate), fed
# from the net two buffers above the leaf nearest to it, which makes up for
# the gate's 75 ps and the wire out to the macro. That leaf is chosen among
# those that clock the registers on the macro's data pins, or from all when
# none of them does. The store gates were placed where the unbuffered clock
# net pulled them, up to 50 um away, so they move beside their macros first.
# They are also the smallest gate, which drives a store's 25 fF clock pin
# with a 390 ps slew, so each is swapped for a strong one.
set store_gate_master ICGx5_ASAP7_75t_R
set leaves [free_leaves [[[$block findBTerm clk] getNet] getName]]
set deskew_buffers {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set entry [lsearch -inline -index 2 $store_gates $iterm]
  if {$entry ne ""} {
    lassign $entry gate net
    $gate swapMaster [[ord::get_db] findMaster $store_gate_master]
    place_beside $gate $iterm
    set leaf [nearest_leaf $leaves [data_register_nets $inst] [$gate findITerm CLK]]
    [$gate findITerm CLK] connect [upstream [upstream $leaf]]
    $iterm connect $net
    puts "clock: $pin_name behind [$gate getName] beside [$leaf getName]"
    continue
  }
  if {![dict exists $deskew_buffers [$inst getName]]} {
    set leaf [nearest_leaf $leaves [data_register_nets $inst] $iterm]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set name "clkbuf_macro_[llength [dict keys $deskew_buffers]]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [lindex [lmap pin [$buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] connect [upstream [upstream $leaf]]
    [lindex [lmap pin [$buffer getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] connect $net
    place_beside $buffer $iterm
    dict set deskew_buffers [$inst getName] $net
    puts "clock: $name beside [$inst getName], like [$leaf getName]"
  }
  $iterm connect [dict get $deskew_buffers [$inst getName]]
  puts "clock: $pin_name on [[dict get $deskew_buffers [$inst getName]] getName]"
}

# timing against the built tree
# The port budgets count from the mean arrival at the registers, which the
# SDC finds once it knows that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage tree 1

# setup, then hold at the fast corner with the slow one watched
# The fakeram pins want about 50 ps of hold at every corner, which is most
# of the buffers. The margin leaves room for extraction and flat timing.
set setup_margin 10
set hold_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set cells_before [llength [$block getInsts]]
set area_before [cell_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set hold_area [expr {[cell_area] - $area_before}]
puts [format "clock: hold repair added %d cells, %.1f um2" [expr {[llength [$block getInsts]] - $cells_before}] $hold_area]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# legalization
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_stage cts 1
set handle [open $build_dir/cts.metrics a]
puts $handle [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $handle [format "hold_buffer_pct %.1f" [expr {100.0 * $hold_area / [cell_area]}]]
close $handle
write_db $build_dir/cts.odb

# reports
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $build_dir/cts_skew.rpt
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_paths_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $build_dir/cts_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
