# src_top ECO round on the routed database, with the slow and fast corners
#
# Reads the routed and filled database and its extracted parasitics at both
# corners, repairs what routing left of slew and capacitance, hold at FF and
# setup at SS, and routes only what changed. Unchanged cells are locked while
# the new and resized ones are legalized, and only nets whose pins changed or
# moved lose their wires. With nothing to repair the database passes through
# unchanged.

set setup_script flow/src_top/setup.tcl
source flow/lib/two_corners.tcl
read_liberty -corner fast $slice_views/src_slice_FF.lib
source flow/lib/check.tcl
source flow/lib/report.tcl
source flow/src_top/clock_lib.tcl
source flow/src_top/detour.tcl
source flow/src_top/port_budgets.tcl

# The stage runs twice (ECO_ROUND 1 and 2). The first round reads the routed
# database and writes eco1, the second reads eco1 and writes final. The
# first round's new buffers are timed as ideal wires until they are routed,
# so the second round repairs again on their extracted parasitics: on top-19
# the first round took setup from -50.3 to -2.0 ps and the slew misses from
# 260 to 97.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {$eco_round == 1 ? "route" : "eco[expr {$eco_round - 1}]"}]
set eco_output [expr {$eco_round == 2 ? "final" : "eco$eco_round"}]

# The router can stop on a pin with no access point (DRT-1231) of a net that
# the ECO did not touch. Routing again in the same session, with that net's
# wires destroyed, left 4,983 markers that 64 iterations did not move (clean
# run of commit 687700c, first round, on the SE pin of
# u_output.g_bank[4].entry[284]); the same route in a fresh session from the
# database as it stood before the route ended with none. So the stage writes
# that database and a retry file, and stops; the make recipe runs it again
# with ECO_ATTEMPT 1 and then 2, which read both, destroy the wires of the
# nets named so far, and only route.
#
# The second round's electrical passes run in fresh sessions too (ECO_PASS 1
# to 3). In run G (commit d22385f) the first pass, in the session that had
# routed the round, spent over an hour on one processor in remove_fillers:
# after a detailed route the router's callback on every disconnected pin of
# the 1,563,701 fillers searched the supply nets' pin lists. A pass file
# carries the round's figures from one session to the next.
#
# The round writes its database, DEF, netlist and SPEF under working names
# (_routed) and gives them the stage's names only at its end, so that a
# round stopped during an electrical pass leaves no output that make would
# take as finished.
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 0}]
set retry_file $build_dir/${eco_output}_retry.tcl
set pass_file $build_dir/${eco_output}_pass.tcl
set unrouted_db $build_dir/${eco_output}_unrouted.odb
set routed $build_dir/${eco_output}_routed
set retry_nets {}
set setup_pass ""
set hold_pass 0
if {$eco_attempt > 0} {
  if {![file exists $retry_file]} {
    error "eco: attempt $eco_attempt without $retry_file"
  }
  source $retry_file
  # taken away, so that a retry file after this attempt is this attempt's
  file delete $retry_file
  read_db $unrouted_db
} elseif {$eco_pass > 0} {
  if {![file exists $pass_file]} {
    error "eco: electrical pass $eco_pass without $pass_file"
  }
  source $pass_file
  file delete $pass_file
  if {$pass_number != $eco_pass} {
    error "eco: $pass_file is for electrical pass $pass_number, not $eco_pass"
  }
  read_db $routed.odb
} else {
  read_db $build_dir/$eco_input.odb
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_func
top_layer_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set spef [expr {$eco_pass > 0 ? "$routed.spef" : "$build_dir/$eco_input.spef"}]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
# Setup is repaired to a margin on the estimate, because routing the changed
# nets costs slack that the estimate does not see. In top-29 the first round
# reached +0.7 ps before its route and -0.2 ps after it, and the second
# round's slew fix moved a buffer 0.6 um and left -7.8 ps on its rerouted
# nets (u_station7.outward_far[3]).
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin

# The slice's input port budgets (port_budgets.tcl), with the slice's mean
# flop insertion from its clock budget at SS. Views of a placeholder slice
# come without a clock budget, and the ECO then leaves the budgets alone.
# A slice input whose data arrives at SS within eco_budget_margin ps of its
# budget gets the buffers and inverters after its register placed again
# along its way round the slices. The margin is the setup
# margin, for the same reason: the route of what moved costs slack that the
# estimate does not see. These settings stay here, out of setup.tcl, which
# every stage of the top reads.
set eco_budget_margin $eco_setup_margin
set slice_func_sdc constraints/src_slice.func.sdc
set slice_budgets [slice_input_budgets $slice_func_sdc]
set slice_flop_mean ""
if {[info exists ::env(SLICE_BUDGET)] && $::env(SLICE_BUDGET) ne ""} {
  set slice_flop_mean [slice_flop_mean $::env(SLICE_BUDGET)]
}
proc budget_summary {} {
  global slice_budgets slice_flop_mean
  set figures [slice_input_figures $slice_budgets $slice_flop_mean]
  set over [llength [lmap row $figures {expr {[lindex $row 1] > [lindex $row 2] ? 1 : [continue]}}]]
  lassign [lindex $figures 0] pin figure budget
  return [list $over [llength $figures] $pin $figure $budget]
}

# Slew is counted and repaired against 95% of each limit, design-wide, so
# that sign-off's own extraction finds no pin at the limit. Top-32's last
# round left wire12619/A at 0.320 ns, which sign-off failed.
set_max_transition $eco_slew_ceiling [current_design]
proc slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
# Pins over the slew, capacitance and fanout limits, counted from the
# report, since sta::max_fanout_violation_count crashes where no fanout limit
# is set.
proc electrical {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set limit ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> limit]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      if {$limit eq ""} {
        error "eco: $report has a violation outside any section: $line"
      }
      dict incr counts $limit
    }
  }
  close $handle
  return [dict values $counts]
}
# Register clock pins over the clock slew target. The target is read at
# the slowest slew over the loaded corners, which is never below the
# typical corner's, where the specification's 60 ps applies. Returns
# {net pin slew} for each such pin.
proc clock_slew_pins {target} {
  set over {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $target} {
      lappend over [list [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $slew]
    }
  }
  return $over
}

# A clock net with register pins over the target gets a buffer at the
# centre of those pins, which drives them and the net's other loads within
# 20 um of that centre, so that the long wire is driven by the old driver
# into one load. On top-27 the leaf buffer of
# clknet_3_3__leaf_clock_tap_north_1_free_net stood 70 um west of its 11
# flops, and u_input.station_data[143] had 60.138 ps at TT in sign-off,
# over the 60 ps limit. On top-47 a leaf net had six flops beside its
# buffer and u_input.station_data[106] 85 um away, and a buffer at the
# centre of all seven loads stood beside the leaf buffer and left that flop
# at 87.5 ps. The new net keeps the clock type and the routing rule of the
# old one.
proc clock_slew_buffers {target buffer_cell} {
  set block [ord::get_db_block]
  set reach 20.0
  set nets [lsort -unique [lmap row [clock_slew_pins $target] {lindex $row 0}]]
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]

    # loads and the centre of those over the target
    set placed {}
    set sx 0.0
    set sy 0.0
    set n 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      lappend placed [list $pin $x $y]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $target && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    set x [expr {$sx / $n}]
    set y [expr {$sy / $n}]
    set loads {}
    foreach load $placed {
      lassign $load pin load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $reach} {
        lappend loads $pin
      }
    }

    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name clock_slew_$count -net_name clock_slew_${count}_net]
    set inst [$block findInst [get_full_name $buffer]]
    set new_net [[$inst findITerm Y] getNet]
    $new_net setSigType CLOCK
    if {[$db_net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$db_net getNonDefaultRule]
    }
    puts [format "eco: clock net %s, %d of %d loads, a %s at (%.1f, %.1f)" $name [llength $loads] \
      [llength $placed] $buffer_cell $x $y]
    incr count
  }
  return $count
}

if {$eco_attempt == 0 && $eco_pass == 0} {
  set clock_slew_before [clock_slew_pins $eco_clock_slew_target]
  puts "eco: register clock pins over $eco_clock_slew_target ps of slew: [llength $clock_slew_before] [lrange $clock_slew_before 0 4]"
  lassign [slacks] setup_before hold_before
  set electrical_before [electrical $build_dir/${eco_output}_electrical_before.rpt]
  puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
  if {$slice_flop_mean ne ""} {
    lassign [budget_summary] over count pin figure budget
    puts [format "eco: routed slice inputs over their budget at SS: %d of %d, worst %s at %.1f ps against %.1f ps" \
      $over $count $pin $figure $budget]
  }
  puts "eco: routed pins over the slew, capacitance and fanout limits: $electrical_before"
}

# Each net's pins and each cell's master and place, to find what changed.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
# a master's name without its Vt (BUFx4_ASAP7_75t_L, _R and _SL)
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Setup slack of every endpoint within 100 ps
proc endpoint_slacks {} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# The endpoints that lost most from the estimate to extraction. An endpoint
# over 100 ps on the estimate counts from 100 ps. Their extracted paths go
# into a report beside the estimate's.
proc route_loss {} {
  global estimate_slacks build_dir eco_output eco_round
  set losses {}
  dict for {pin slack} [endpoint_slacks] {
    set before 100.0
    if {[dict exists $estimate_slacks $pin]} {
      set before [dict get $estimate_slacks $pin]
    }
    lappend losses [list [expr {$before - $slack}] $pin $before $slack]
  }
  set losses [lrange [lsort -real -decreasing -index 0 $losses] 0 9]
  set report $build_dir/${eco_output}_route_loss.rpt
  file delete $report
  foreach loss $losses {
    lassign $loss lost pin before after
    puts [format "eco: round %d route loss %.1f ps at %s (%.1f ps on the estimate, %.1f ps extracted)" \
      $eco_round $lost $pin $before $after]
    report_checks -path_delay max -to $pin -fields {net cap slew} -digits 1 >> $report
  }
}

# Detailed route of what the round changed. The router's messages are teed
# into a string, since its error carries only its code and the log is not
# yet written when the error is caught.
proc route_changed {} {
  global build_dir eco_output eco_attempt retry_file unrouted_db retry_nets
  global setup_before hold_before electrical_before
  set block [ord::get_db_block]
  write_db $unrouted_db
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    file delete $unrouted_db
    return
  }
  set inst_name ""
  foreach line [split $messages "\n"] {
    regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name
  }
  set net NULL
  if {$inst_name ne "" && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL" || $eco_attempt >= 2} {
    error "eco: detailed route stopped ($message[expr {$inst_name ne "" ? ", no access point on $inst_name/$pin_name" : ""}]), attempt $eco_attempt"
  }
  set handle [open $retry_file w]
  puts $handle "# written by flow/src_top/eco.tcl: the round's figures before its route, and the nets to route again"
  puts $handle [list set setup_before $setup_before]
  puts $handle [list set hold_before $hold_before]
  puts $handle [list set electrical_before $electrical_before]
  puts $handle [list set setup_pass $::setup_pass]
  puts $handle [list set retry_nets [concat $retry_nets [list [$net getName]]]]
  close $handle
  puts "eco: no access point on $inst_name/$pin_name, net [$net getName]; the route runs again in a fresh session"
  exit 3
}

proc route_and_fill {} {
  route_changed
  set ::markers [detailed_route_num_drvs]
  puts "eco: $::markers violations left by the router"
  fill_and_check
}

# One repair pass and the route of what it changed. A full pass repairs the
# clock slew, slew and capacitance, hold and setup, an electrical pass only
# slew and capacitance, and hold when the round left a hold miss.
proc repair_pass {full electrical_report {hold 0}} {
  global block build_dir eco_output setup_margin hold_margin eco_slew_margin eco_cap_margin
  global eco_clock_slew_target eco_clock_buffer wire_repair_dont_use
  global eco_detour_length eco_detour_buffer eco_wire_length setup_estimate
  remove_fillers
  set pins_before [net_pins]
  set places_before [cell_places]

  # slew and capacitance
  # The nets over the slew limit on the extracted parasitics are buffered
  # first: a single-load net along its way round the slices, any other at a
  # wire length that allows for detours (detour.tcl). The resizer then finds
  # what is left over the limits and buffers it on the placement estimate,
  # hence the larger buffers.
  # The new nets have no parasitics until they are routed (EST-0027), so the
  # timing repairs below see them as ideal wires. An estimate made before
  # the extracted parasitics were read stopped repair_design (EST-0104).
  global_route -start_incremental
  # Slice inputs within the margin of their budget get their chains placed
  # again along their way (port_budgets.tcl). This comes first, while
  # every net still has its extracted parasitics: a new buffer's net has
  # none and times as an ideal wire.
  global slice_budgets slice_flop_mean eco_budget_margin budget_moved
  set budget_moved {}
  if {$full && $slice_flop_mean ne ""} {
    set budget_moved [budget_repair $slice_budgets $slice_flop_mean $eco_budget_margin]
  }
  if {$full} {
    clock_slew_buffers $eco_clock_slew_target $eco_clock_buffer
  }
  set_dont_use $wire_repair_dont_use
  detour_buffers $electrical_report $eco_detour_length $eco_detour_buffer $eco_wire_length
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  unset_dont_use $wire_repair_dont_use

  # The new nets get the placement estimate, written into a copy of the
  # extracted parasitics, since a net without parasitics is timed as an ideal
  # wire and read_spef drops every estimate. In top-35's second round the new
  # net17164 took 127 ps to its load after the route, and its endpoint fell
  # from +41.2 ps on the estimate to +11.8 ps.
  global eco_estimate_new_nets spef
  if {$eco_estimate_new_nets} {
    set changed_file $build_dir/${eco_output}_changed_nets.txt
    set handle [open $changed_file w]
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $pins_before $name] && [lsort [lmap iterm [$net getITerms] {
          list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]] ne [dict get $pins_before $name]} {
        puts $handle $name
      }
    }
    # the nets of the cells placed again for the port budgets, whose extracted
    # wires no longer run as they will be routed
    foreach name $budget_moved {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          puts $handle [$net getName]
        }
      }
    }
    close $handle
    estimate_parasitics -placement -spef_file $build_dir/${eco_output}_estimate.spef
    foreach corner {slow fast} {
      set merged $build_dir/${eco_output}_merged_$corner.spef
      puts [exec python3 flow/src_top/spef_merge.py $spef $build_dir/${eco_output}_estimate_$corner.spef $merged \
        --changed $changed_file]
      read_spef -corner $corner $merged
    }
  }

  if {$full || $hold} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  }
  if {$full} {
    # Setup is repaired by sizing and Vt swaps only: rebuffering needs the
    # global routes of the nets that it splits, which a routed database read
    # back does not have (RSZ-0074 on top-16).
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
      -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  set setup_estimate [sta::worst_slack -max]

  # Only new, resized and moved cells move.
  set locked {}
  dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq $place
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets whose pins changed or whose cells moved
  # A cell swapped to another Vt in its place keeps its nets' wires, since
  # the three Vt of a cell have the same pin shapes. Top-35's second round
  # rerouted them all and its route took 15.7 ps from its estimate.
  global eco_keep_swapped_wires
  set places_after [cell_places]
  set moved {}
  set swapped 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      dict set moved $name 1
      continue
    }
    set before [dict get $places_before $name]
    if {$before eq $place} {
      continue
    }
    if {$eco_keep_swapped_wires && [lrange $before 1 end] eq [lrange $place 1 end]
        && [vt_family [lindex $before 0]] eq [vt_family [lindex $place 0]]} {
      incr swapped
      continue
    }
    dict set moved $name 1
  }
  puts "eco: $swapped cells swapped to another Vt in place keep their wires"
  global eco_spacing_length route_spacing_slack min_layer max_layer
  set spacing_rule NULL
  set critical {}
  if {$eco_spacing_length > 0} {
    set spacing_rule [$block findNonDefaultRule double_spacing]
    if {$spacing_rule eq "NULL"} {
      create_ndr -name double_spacing -spacing "$min_layer:$max_layer *2"
      set spacing_rule [$block findNonDefaultRule double_spacing]
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $route_spacing_slack] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_driver] && [$pin net] ne "NULL"} {
          dict set critical [get_full_name [$pin net]] 1
        }
      }
    }
  }
  set spaced 0
  set rerouted 0
  set rerouted_names {}
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]}]
    if {!$changed} {
      set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
      set changed [expr {$pins ne [dict get $pins_before $name]}]
    }
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$changed} {
      lappend rerouted_names $name
    }
    incr rerouted $changed

    # A long net on a critical path that is routed again here is double
    # spaced, as at the route stage, so that it does not run at minimum
    # spacing beside another critical wire. In top-35's second round the
    # rerouted net12462 came to lie beside net12563 of the worst path and
    # added 4.7 fF of coupling, and the new net17165 3.8 fF to _12543_; their
    # own wires did not change, and the endpoint fell from +17.4 ps on the
    # estimate to +1.3 ps extracted. With every long net routed again so
    # spaced (619 of 729 in the first round of trial t3), the round's route
    # took over an hour.
    if {$changed && $spacing_rule ne "NULL" && [dict exists $critical $name]
        && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] > [ord::microns_to_dbu $eco_spacing_length]} {
        $net setNonDefaultRule $spacing_rule
        incr spaced
      }
    }
  }
  if {$spacing_rule ne "NULL"} {
    puts "eco: $spaced nets routed again at double spacing"
  }
  puts [format "eco: %d cells new, resized or moved, %d nets to route again, setup %.1f ps on the estimate" \
    [dict size $moved] $rerouted $setup_estimate]
  global_route -end_incremental

  # the estimate's worst paths and the rerouted nets, for the route's loss
  global estimate_slacks
  set estimate_slacks [endpoint_slacks]
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {net cap slew} -digits 1 \
    > $build_dir/${eco_output}_estimate_paths.rpt
  set handle [open $build_dir/${eco_output}_rerouted.txt w]
  puts $handle [join $rerouted_names \n]
  close $handle

  route_and_fill
}

# The database and its extraction after a route, with its figures
proc extract_and_measure {} {
  global build_dir eco_output platform setup_after hold_after electrical_after routed
  write_db $routed.odb
  write_def $routed.def
  write_verilog $routed.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $routed.spef
  set ::spef $routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  lassign [slacks] setup_after hold_after
  set electrical_after [electrical $build_dir/${eco_output}_electrical.rpt]
  if {$::slice_flop_mean ne ""} {
    lassign [budget_summary] over count pin figure budget
    puts [format "eco: slice inputs over their budget at SS after the route: %d of %d, worst %s at %.1f ps against %.1f ps" \
      $over $count $pin $figure $budget]
  }
  if {[info exists ::estimate_slacks]} {
    route_loss
  }
}

set markers 0
set setup_estimate ""
if {$eco_attempt > 0} {
  # a fresh session: the nets named so far lose their wires, then the route
  foreach name $retry_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $retry_file is not in $unrouted_db"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: attempt $eco_attempt, [llength $retry_nets] nets routed again: $retry_nets"
  set estimate_slacks [endpoint_slacks]
  route_and_fill
} elseif {$eco_pass > 0} {
  puts "eco: electrical pass $eco_pass on $electrical_pins pins over the slew, capacitance and fanout limits[expr {$hold_pass ? " and the hold miss" : ""}], in a fresh session"
  repair_pass 0 $build_dir/${eco_output}_electrical.rpt $hold_pass
} elseif {$setup_before < $setup_margin || $hold_before < $hold_margin
    || [tcl::mathop::+ {*}$electrical_before] || [llength $clock_slew_before]} {
  repair_pass 1 $build_dir/${eco_output}_electrical_before.rpt
} else {
  puts "eco: nothing to repair"
}
extract_and_measure
if {$setup_pass ne "" && $setup_after < $setup_pass} {
  puts [format "eco: electrical pass %d lost %.1f ps of setup (%.1f ps before it, %.1f ps after it)" \
    $eco_pass [expr {$setup_pass - $setup_after}] $setup_pass $setup_after]
}
if {$setup_estimate ne "" && $setup_after < $setup_estimate} {
  puts [format "eco: round %d lost %.1f ps of setup in its route (%.1f ps on the estimate, %.1f ps extracted)" \
    $eco_round [expr {$setup_estimate - $setup_after}] $setup_estimate $setup_after]
}
if {$setup_after < $setup_before} {
  puts [format "eco: round %d lost %.1f ps of setup (%.1f ps routed before it, %.1f ps after it)" \
    $eco_round [expr {$setup_before - $setup_after}] $setup_before $setup_after]
}

# The last round leaves no pin over a limit and no hold miss: while
# extraction finds one, it repairs again and routes what changed, each pass
# in a session of its own: this session writes the pass file and stops with
# code 4, and the make recipe starts the next pass.
if {$eco_round == 2 && ([tcl::mathop::+ {*}$electrical_after] || $hold_after < 0)} {
  set next_pass [expr {$eco_pass + 1}]
  if {$next_pass > $eco_electrical_passes} {
    error [format "eco: after %d electrical passes, pins over the slew, capacitance and fanout limits: %s (listed in %s), hold WNS %.1f ps" \
      $eco_electrical_passes $electrical_after $build_dir/${eco_output}_electrical.rpt $hold_after]
  }
  set handle [open $pass_file w]
  puts $handle "# written by flow/src_top/eco.tcl: the round's figures for its next electrical pass"
  puts $handle [list set pass_number $next_pass]
  puts $handle [list set setup_before $setup_before]
  puts $handle [list set hold_before $hold_before]
  puts $handle [list set electrical_before $electrical_before]
  puts $handle [list set electrical_pins $electrical_after]
  puts $handle [list set setup_pass $setup_after]
  puts $handle [list set hold_pass [expr {$hold_after < 0}]]
  close $handle
  puts [format "eco: electrical pass %d on %s pins over the slew, capacitance and fanout limits, hold WNS %.1f ps; it runs in a fresh session" \
    $next_pass $electrical_after $hold_after]
  exit 4
}

puts [format "eco: setup WNS %.1f ps (was %.1f), hold WNS %.1f ps (was %.1f)" \
  $setup_after $setup_before $hold_after $hold_before]
puts "eco: pins over the slew, capacitance and fanout limits: $electrical_after (were $electrical_before)"
set clock_slew_after [clock_slew_pins $eco_clock_slew_target]
puts "eco: register clock pins over $eco_clock_slew_target ps of slew: [llength $clock_slew_after] [lrange $clock_slew_after 0 4]"
report_stage $eco_output 1
set handle [open $build_dir/$eco_output.metrics a]
puts $handle "router_violations $markers"
puts $handle [format "eco_setup_before_ps %.1f" $setup_before]
puts $handle [format "eco_hold_before_ps %.1f" $hold_before]
puts $handle "clock_slew_pins [llength $clock_slew_after]"
foreach limit {slew capacitance fanout} before $electrical_before after $electrical_after {
  puts $handle "eco_${limit}_violators_before $before"
  puts $handle "${limit}_violators $after"
}
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/${eco_output}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/${eco_output}_paths.rpt

# the stage's outputs, the database last, since make takes it as the stage's end
foreach extension {def v spef odb} {
  file rename -force $routed.$extension $build_dir/$eco_output.$extension
}
