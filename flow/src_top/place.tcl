# src_top placement: station regions, global placement, repair, legalization
source flow/src_top/setup.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

read_db $build_dir/floorplan.odb
set_dont_use $dont_use
read_sdc $sdc_func
# Scan controls are held by case analysis in each mode, which hides their nets
# from repair. They are freed here, so that scan_en gets its buffer tree.
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
source $rc_script
set_routing_layers -signal $min_layer-$max_layer

# Every ICG is on the list of cells not to use, so repair can't resize them,
# and dont_touch would stop the buffering of scan_en at their test pins.
set clock_gates [lsort [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {get_full_name $gate}]]

# The channel rows are taken away while the logic is placed and legalized,
# so that it stays in the strips and margins. They come back for the buffers
# of repair, which need them on the long wires to the slices' inner pins.
set block [ord::get_db_block]
set channel_rows {}
foreach row [$block getRows] {
  if {[string match *_channel* [$row getName]]} {
    set origin [$row getOrigin]
    lappend channel_rows [list [$row getName] [$row getSite] {*}$origin [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
puts "place: [llength $channel_rows] channel rows held back"

# registers beside their pins
# The first input stage and the feedback receiver take pins that leave them
# about 480 and 400 ps. Timing-driven placement pulls some of these registers
# towards the slices, so they are fixed beside their pins for global
# placement and released for legalization.
set dbu [$block getDbUnitsPerMicron]
set pin_inset [expr {round(($core_margin + 2.0) * $dbu)}]
set die_box [$block getDieArea]
set feedback_box [[$block findBTerm fb_valid] getBBox]
set feedback_x [expr {[$die_box xMax] - $pin_inset}]
set feedback_y [expr {([$feedback_box yMin] + [$feedback_box yMax]) / 2}]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_input.pin_*} $name]} {
    # A valid register takes its pin through the reset gate.
    set net [[$inst findITerm D] getNet]
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend bterms {*}[[$iterm getNet] getBTerms]
        }
      }
    }
    set pin_box [[lindex $bterms 0] getBBox]
    $inst setLocation $pin_inset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } elseif {[string match {u_feedback.*} $name] && [[$inst getMaster] isSequential]} {
    $inst setLocation $feedback_x $feedback_y
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $held] registers held beside their pins"

# global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
write_db $build_dir/global.odb
estimate_parasitics -placement
report_stage global 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The first stage of each station belongs beside the shared unit that feeds
# it, so that the second stage takes the long wire to the slice. Each is
# moved to its driver before legalization.
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_station*.outward_far*} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    $inst setLocation {*}[[$driver getInst] getLocation]
    incr moved
  }
}
puts "place: $moved station registers beside their sources"
# The channel rows are away here, so a cell that global placement left in a
# column channel may have no row within the legalizer's default reach (500
# sites, 100 rows, about 27 um). The clean run of commit 2f7b87e stopped so
# (DPL-0036 on u_station1.slice_wt_sel[2]). The reach is given in um and
# covers the die; on that run's global placement the farthest move was then
# 112.7 um.
detailed_placement -max_displacement {1000 250}

foreach row $channel_rows {
  lassign $row name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# slew, capacitance and fanout
# Ports get buffers beside their pins, so that the budgets at the edge hold
# whatever the placer did inside. Long wires are buffered at the resizer's
# own length. Buffering at 100 um with 30% margins placed the one-hot read
# pointer's RTL at -89.9 ps against -3.1 ps: the advance to the stations was
# left with one 340 um wire stage of 377 ps after setup repair (top-19
# placement trials). The slew that routing adds is repaired in the ECO stage.
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair
# The long one-cycle wires of the top (stations to the slices, the advance
# tree) need buffers sized for timing, which repair_design does not give.
repair_timing -setup -setup_margin $setup_repair_margin -max_passes $setup_repair_passes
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
