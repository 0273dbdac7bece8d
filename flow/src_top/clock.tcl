# src_top clock tree and timing repair, with the slow and fast corners loaded

set setup_script flow/src_top/setup.tcl
source flow/lib/two_corners.tcl
read_liberty -corner fast $slice_views/src_slice_FF.lib
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/src_top/clock_lib.tcl
source flow/src_top/scan_lib.tcl

read_db $build_dir/scan.odb
set_dont_use $dont_use
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
top_layer_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# slices off the clock net
# The tree builder would put the slices on a macro tree of their own, so they
# are taken off here and get the H-tree below.
set ::tree_buffers {}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "src_slice"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend slices $inst
  }
}
puts "clock: [llength $slices] slice clock pins off the tree"

# root
# One buffer beside the clock pin drives the trunk. The top's registers hang
# on taps of the H-tree below it, so that the slices and the registers share
# the root and the trunk.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
set core [$block getCoreArea]
set root_y [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set register_sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $register_sinks {
  $iterm disconnect
}
set root_net [tree_buffer clock_root $tree_master $clock_net $port_x $root_y]

# trunk and H-tree
# The trunk rises in the central column channel to the middle of the middle
# channel. Each arm of the H then runs in the middle channel, with a buffer
# halfway, to the middle of its two columns, and one branch a column ends on
# a buffer between the column's two slice clock pins, which face each other
# across the channel. The registers' regions below are fed from the same
# pair buffers as the columns.
set columns {}
foreach inst $slices {
  dict lappend columns [expr {[[$inst getBBox] xMin] / $dbu}] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
set column_x {}
set west_edge {}
set east_edge {}
set south_top {}
set south_bottom {}
set north_bottom {}
set north_top {}
foreach key $column_keys {
  set pins {}
  foreach inst [dict get $columns $key] {
    set box [$inst getBBox]
    lappend west_edge [$box xMin]
    lappend east_edge [$box xMax]
    if {[$inst getOrient] eq "R0"} {
      lappend north_bottom [$box yMin]
      lappend north_top [$box yMax]
    } else {
      lappend south_top [$box yMax]
      lappend south_bottom [$box yMin]
    }
    set pin [[$inst findITerm clk] getBBox]
    lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  lappend column_x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2.0 / $dbu}]
}
set middle_y [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2.0 / $dbu}]
set channel_x [expr {([lindex [lsort -integer $east_edge] 3] + [lindex [lsort -integer $west_edge] 4]) / 2.0 / $dbu}]
puts [format "clock: trunk at x %.3f um, H-tree at y %.3f um, columns at %s um" $channel_x $middle_y \
  [lmap x $column_x {format %.3f $x}]]

set trunk_net [tree_buffer clock_trunk $tree_master $root_net $channel_x [expr {$middle_y / 2.0}]]
set centre_net [tree_buffer clock_centre $tree_master $trunk_net $channel_x $middle_y]
set column_nets {}
set pair_nets {}
set pair_x {}
foreach side {west east} pair {{0 1} {2 3}} {
  set x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2.0}]
  set arm_net [tree_buffer clock_arm_$side $tree_master $centre_net [expr {($channel_x + $x) / 2.0}] $middle_y]
  set pair_net [tree_buffer clock_pair_$side $tree_master $arm_net $x $middle_y]
  dict set pair_nets $side $pair_net
  dict set pair_x $side $x
  foreach column $pair {
    set column_net [tree_buffer clock_column$column $tree_master $pair_net [lindex $column_x $column] $middle_y]
    foreach inst [dict get $columns [lindex $column_keys $column]] {
      [$inst findITerm clk] connect $column_net
    }
    lappend column_nets $column_net
  }
}

# register regions
# The top's registers lie in a ring of margins and strips around the slice
# array, which the tree builder clusters badly: one tree over the whole ring
# had leaves 430 um from their parent, and one over half a strip still had
# a leaf 185 um from its parent at the far corner. So the ring is cut into
# twelve regions of about 140 um: each strip in four, below and above the
# columns, and each margin in two. Every register belongs to the nearest
# region tap, and the tree builder makes one local tree a region.
#
# The strips are fed from the pair buffers up and down the column channel
# beside them, through a riser halfway and a node in the strip, and the
# margins along the middle channel, through a buffer halfway and a node in
# the margin. Each node feeds the taps on both sides of it.
set north_y [expr {([tcl::mathfunc::max {*}$north_top] + [$core yMax]) / 2.0 / $dbu}]
set south_y [expr {([tcl::mathfunc::min {*}$south_bottom] + [$core yMin]) / 2.0 / $dbu}]
set west_x [expr {([tcl::mathfunc::min {*}$west_edge] + [$core xMin]) / 2.0 / $dbu}]
set east_x [expr {([tcl::mathfunc::max {*}$east_edge] + [$core xMax]) / 2.0 / $dbu}]
set margin_offset [expr {($middle_y - [ord::dbu_to_microns [$core yMin]]) / 2.0}]
set feeds {}
foreach side {west east} margin_x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set x [dict get $pair_x $side]
  set feed_net [tree_buffer clock_feed_$side $tree_master [dict get $pair_nets $side] \
    [expr {($x + $margin_x) / 2.0}] $middle_y]
  set node_net [tree_buffer clock_margin_$side $tree_master $feed_net $margin_x $middle_y]
  dict set feeds ${side}_north [list $node_net $margin_x [expr {$middle_y + $margin_offset}]]
  dict set feeds ${side}_south [list $node_net $margin_x [expr {$middle_y - $margin_offset}]]
  foreach strip {north south} strip_y [list $north_y $south_y] {
    set riser_net [tree_buffer clock_riser_${strip}_$side $tree_master [dict get $pair_nets $side] \
      $x [expr {($middle_y + $strip_y) / 2.0}]]
    set node_net [tree_buffer clock_strip_${strip}_$side $tree_master $riser_net $x $strip_y]
    foreach column $pair {
      dict set feeds ${strip}_$column [list $node_net [lindex $column_x $column] $strip_y]
    }
  }
}

proc region_of {inst} {
  global feeds dbu
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {region feed} $feeds {
    lassign $feed net tap_x tap_y
    set distance [expr {abs($x - $tap_x * $dbu) + abs($y - $tap_y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

# Every region has one tap for its free registers and one for its clock
# gates, so that each group can be delayed on its own. A gate that clocks
# registers in several regions is cloned, one copy a region, each beside
# its registers.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set free_sinks {}
set gates {}
foreach iterm $register_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    dict lappend free_sinks [region_of $inst] $iterm
  }
}
set gate_sinks {}
set gated_nets {}
set gate_copies {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [region_of [$iterm getInst]] $iterm
    }
  }
  set regions [lsort -command {apply {{a b} {
    upvar by_region by_region
    expr {[llength [dict get $by_region $b]] - [llength [dict get $by_region $a]]}
  }}} [dict keys $by_region]]
  foreach region $regions {
    set sinks [dict get $by_region $region]
    if {$region eq [lindex $regions 0]} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$region"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
    }
    centre_on $copy $sinks
    dict lappend gate_sinks $region [$copy findITerm CLK]
    lappend gated_nets $net
    lappend gate_copies $copy
  }
}
puts "clock: [llength $gates] clock gates in [llength $gated_nets] copies"

set tap_nets {}
set groups {}
dict for {region feed} $feeds {
  lassign $feed feed_net x y
  foreach kind {free gate} sinks_by_region [list $free_sinks $gate_sinks] {
    if {![dict exists $sinks_by_region $region]} {
      continue
    }
    set sinks [dict get $sinks_by_region $region]
    set tap_net [tree_buffer clock_tap_${region}_$kind $tap_master $feed_net $x $y]
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    if {$kind eq "free"} {
      dict set groups ${region}_free [[[ord::get_db_block] findInst clock_tap_${region}_free] findITerm A]
    }
    puts "clock: region $region, [llength $sinks] $kind sinks"
  }
}

# Each copy of a clock gate is balanced on its own, ahead of its clock pin,
# because the copies' trees differ in depth. A copy with a single register
# gets no tree at all and drove it 65 ps before the rest in top-17.
foreach copy $gate_copies {
  dict set groups [$copy getName] [$copy findITerm CLK]
}

# register trees
# Only the listed nets get trees, so the trunk and H-tree stay as built.
# The names go as one plain string, since a Tcl list would escape the
# brackets of the gated nets once more.
# reg_clk gets its own small tree from its pin.
legalize_tree
estimate_parasitics -placement
set tree_nets [lmap net [concat $tap_nets $gated_nets [list [[$block findBTerm reg_clk] getNet]]] {$net getName}]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
legalize_tree
puts "clock: trunk, H-tree and taps of [llength [tree_cells]] buffers to [llength $slices] slice clock pins and [llength $tap_nets] register taps"

# timing against the built tree
# The port budgets count from the mean arrival at the registers, which the
# SDC finds once it knows that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

# balance
# The slices' registers and SRAMs are clocked between the slice's earliest
# flop and its latest store after their clock pin, from the slice's clock
# budget. Every top group's registers, from their earliest to their latest,
# must land in a window that keeps the whole block within the
# specification's skew of 100 ps. The window's lower edge stands 60 ps above
# the least that the limit allows, since top-17 routed its register groups up
# to 28 ps earlier against the slice pins than this stage estimated, flat
# timing put the slice's stores 12 ps beyond its budget, and the routed slice
# pins spread 20 ps. Without a budget the slices' registers are timed at
# their pin, and the window is centred there.
set skew_limit 100.0
set slice_insertion 0.0
set window_low -20.0
set window_high 20.0
if {[info exists ::env(SLICE_BUDGET)] && $::env(SLICE_BUDGET) ne ""} {
  set slice_insertion [dict get [budget_row $::env(SLICE_BUDGET) flops] mean]
  set slice_first [dict get [budget_row $::env(SLICE_BUDGET) flops] min]
  set slice_last [tcl::mathfunc::max {*}[lmap group {flops stores deskews} {
    dict get [budget_row $::env(SLICE_BUDGET) $group] max
  }]]
  set window_low [expr {$slice_last - $skew_limit + 60.0}]
  set window_high $slice_last
}
puts [format "clock: window for the top's registers %.1f to %.1f ps after the slice pins" $window_low $window_high]

# A group is moved by a chain of BUFx4 (about 28 ps a stage at the slow
# corner) and BUFx4f (about 21 ps), which centres its earliest and latest
# registers in the window. The slices are delayed, by strong buffers ahead
# of each column's pins, only in the first round and only when a group ends
# a whole stage beyond the window, since every ps there also lands on the
# slice's SRAM pins, the latest pins of the block.
set coarse_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fine_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set slice_pins [lmap inst $slices {get_pins [$inst getName]/clk}]
set step 28.0
set group_pins {}
dict for {group input} $groups {
  set pins [group_clock_pins $input]
  if {[llength $pins]} {
    dict set group_pins $group $pins
  } else {
    puts "clock: group $group has no registers, left as built"
  }
}
for {set round 0} {$round < 4} {incr round} {
  set slice_arrival [lindex [arrival $slice_pins] 2]
  set low [expr {$slice_arrival + $window_low}]
  set high [expr {$slice_arrival + $window_high}]
  set centre [expr {($low + $high) / 2.0}]
  set spans {}
  dict for {group pins} $group_pins {
    dict set spans $group [lrange [arrival $pins] 0 1]
  }
  set earliest [tcl::mathfunc::min {*}[lmap {group span} $spans {lindex $span 0}]]
  set latest [tcl::mathfunc::max {*}[lmap {group span} $spans {lindex $span 1}]]
  set outside [lmap {group span} $spans {
    expr {[lindex $span 0] < $low || [lindex $span 1] > $high ? $group : [continue]}
  }]
  puts [format "clock: round %d, slice pins %.1f ps, window %.1f to %.1f ps, registers %.1f to %.1f ps, %d of %d groups outside" \
    $round $slice_arrival $low $high $earliest $latest [llength $outside] [dict size $spans]]
  dict for {group span} $spans {
    puts [format "clock: round %d, group %s %.1f to %.1f ps" $round $group {*}$span]
  }
  set changed 0
  if {$round == 0 && $latest > $high + $step} {
    set count [expr {round(($latest - $high) / $step)}]
    foreach column {0 1 2 3} {
      set loads [lmap inst [dict get $columns [lindex $column_keys $column]] {$inst findITerm clk}]
      delay_chain $loads [lrepeat $count $tree_master] clock_slice_delay_$column
    }
    set changed 1
  } else {
    dict for {group span} $spans {
      lassign $span first last
      set delay [expr {$centre - ($first + $last) / 2.0}]
      if {$first + $delay < $low} {
        set delay [expr {$low - $first}]
      }
      set masters [chain_masters $delay $coarse_master $fine_master $step 21.0]
      if {$delay >= 10.0 && [llength $masters]} {
        delay_chain [list [dict get $groups $group]] $masters clock_delay${round}_[string map {\\ {} [ _ ] _ . _} $group]
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
  legalize_tree
  estimate_parasitics -placement
}

# Flat skew as estimated here, from the top's registers and the slice pins
# with the slice's budget added
if {[info exists slice_last]} {
  set spans [lmap {group pins} $group_pins {lrange [arrival $pins] 0 1}]
  set earliest [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set latest [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  lassign [arrival $slice_pins] pin_first pin_last
  set block_first [expr {min($earliest, $pin_first + $slice_first)}]
  set block_last [expr {max($latest, $pin_last + $slice_last)}]
  puts [format "clock: estimated flat skew %.1f ps, from %.1f to %.1f ps, limit %.1f ps" \
    [expr {$block_last - $block_first}] $block_first $block_last $skew_limit]
}

# scan chain by clock leaf
# The core chain is stitched again so that neighbours on it share a leaf of
# the tree wherever they can. A hop between two regions' or two gates' trees
# carries their skew into hold, and such hops took 3,281 hold buffers on
# the chain stitched by location alone. Both ends stay beside the scan pins.
set top_chain 16
set flops [chain_flops $top_chain]
set first [lindex $flops 0]
set last [lindex $flops end]
set middle [order_by_leaf [lrange $flops 1 end-1] [lindex [ring_position {*}[$first getLocation]] 0]]
stitch $top_chain [concat [list $first] $middle [list $last]]
puts "clock: chain $top_chain of [llength $flops] flops stitched again by clock leaf"
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_stage tree 1
write_db $build_dir/tree.odb

# setup, then hold at the fast corner with the slow one watched
set setup_margin 10
set hold_margin 15

# scan_mode is held at 0 by case analysis, which also hides its net from
# electrical repair, and its pin drove the reset bypass gates with a 440 ps
# slew. It is freed for repair_design alone.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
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
clock_report $build_dir/cts_clock.rpt $slices $slice_insertion
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_paths_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $build_dir/cts_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.rpt
