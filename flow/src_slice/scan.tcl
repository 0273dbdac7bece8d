# src_slice scan chains, stitched by location on the placed database
source flow/src_slice/setup.tcl
source flow/lib/check.tcl

read_db $build_dir/placed.odb
# Cells are mirrored here, in a fresh session, and not at the end of the
# stage before. There, after the repairs, optimize_mirroring flipped one cell
# of 8,226 differently from run to run on an equal database (the slice's
# clock stage, 6 threads); from the saved database it gives one result.
optimize_mirroring
set_dont_use $dont_use
read_sdc $sdc_func
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flops that take an input port on D, through its port buffer at most
# (rst_n and the edge registers), may start a chain but never end one, so
# that no chain ends on a register that samples the outside.
proc from_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# flops by half
# Chain 0 takes the west half and chain 1 the east half. Each half is cut
# into upright stripes, walked up one stripe and down the next.
set scan_stripe 5.4
set middle [expr {[[$block getDieArea] xMax] / 2}]
set stripe [expr {round($scan_stripe * $dbu)}]
set halves {{} {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {$x < $middle ? 0 : 1}]
  set column [expr {$x / $stripe}]
  set height [expr {$column % 2 ? -$y : $y}]
  lset halves $half [linsert [lindex $halves $half] end [list $column $height $inst]]
}

# The ends of a chain are timed in functional mode against the port budgets,
# so the flops nearest the scan pins are moved to the ends. The long hop that
# this leaves inside the chain is timed only in shift mode.
proc nearest {flops bterm} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set best ""
  set best_distance 0
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set total 0
foreach chain {0 1} {
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lindex $halves $chain]]] {lindex $entry 2}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set first [nearest $flops $scan_in]
  set flops [linsert [lsearch -all -inline -exact -not $flops $first] 0 $first]
  set candidates {}
  foreach flop [lrange $flops 1 end] {
    if {![from_port $flop]} {
      lappend candidates $flop
    }
  }
  set last [nearest $candidates $scan_out]
  set flops [linsert [lsearch -all -inline -exact -not $flops $last] end $last]

  # scan_in, through a buffer beside its pin, to the first SI
  set in_net [$scan_in getNet]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set head [odb::dbNet_create $block "scan_head_$chain"]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head
  set previous $head

  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # last QN, through a buffer, to scan_out; the RTL's tie on scan_out goes
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_tail_$chain"]
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  $out_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  if {![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr total [llength $flops]
}
puts "scan: $total flops on 2 chains"

# legalize the port buffers
global_connect
detailed_placement
check_placement -verbose
check_supplies
write_db $build_dir/scan.odb
