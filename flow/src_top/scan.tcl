# src_top scan chains, stitched by location on the placed database
source flow/src_top/setup.tcl
source flow/lib/check.tcl
source flow/src_top/scan_lib.tcl

read_db $build_dir/placed.odb
# Cells are mirrored here, in a fresh session, and not at the end of the
# stage before. There, after the repairs, optimize_mirroring flipped one cell
# of 8,226 differently from run to run on an equal database (the slice's
# clock stage, 6 threads); from the saved database it gives one result.
optimize_mirroring
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The slices' own chains pass through the top as wires on scan_in and
# scan_out 0 to 15. The top's flops make chain 16 on clk and chain 17 on
# reg_clk, found by the net on their clock pin.
set top_chain 16
set port_chain 17
set reg_clock_net [[$block findBTerm reg_clk] getNet]

# A flop that takes an input port on D, through port buffers at most, may
# start a chain but never end one, so that no chain ends on a register that
# samples the outside. A synchronizer's first stage never ends one either.
proc from_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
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

proc may_end_chain {flop} {
  return [expr {![from_port $flop] && ![string match *meta* [$flop getName]]}]
}

# position along the die edge
# The top's flops lie in a ring of margins and strips around the slice array.
# Each flop is given to its nearest die edge, and the ring is walked
# anticlockwise from the south-west corner in stripes across it, up one
# stripe and down the next.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {flops bterm} {
  lassign [pin_centre $bterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# flops by chain
set chains [dict create $top_chain {} $port_chain {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set chain [expr {[[$inst findITerm CLK] getNet] eq $reg_clock_net ? $port_chain : $top_chain}]
  dict lappend chains $chain $inst
}

set scan_stripe 5.4
set stripe [expr {round($scan_stripe * $dbu)}]
set perimeter [expr {2 * ([$die xMax] + [$die yMax])}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set total 0
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The walk starts at the scan input pin, so that both ends of the chain
  # lie beside the scan pins.
  set start [lindex [ring_position {*}[pin_centre $scan_in]] 0]
  set walk {}
  foreach flop $members {
    set box [$flop getBBox]
    lassign [ring_position [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] along depth
    set along [expr {($along - $start + $perimeter) % $perimeter}]
    set column [expr {$along / $stripe}]
    lappend walk [list $column [expr {$column % 2 ? -$depth : $depth}] $flop]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {lindex $entry 2}]

  # The ends are timed in functional mode against the port budgets, so the
  # flops nearest the scan pins are moved to the ends.
  set first [nearest $flops $scan_in]
  set flops [linsert [lsearch -all -inline -exact -not $flops $first] 0 $first]
  set candidates [lmap flop [lrange $flops 1 end] {expr {[may_end_chain $flop] ? $flop : [continue]}}]
  set last [nearest $candidates $scan_out]
  set flops [linsert [lsearch -all -inline -exact -not $flops $last] end $last]

  # scan_in, through a buffer beside its pin, to the first SI
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set head [odb::dbNet_create $block "scan_head_$chain"]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$scan_in getNet]
  [$in_buffer findITerm Y] connect $head
  stitch $chain $flops
  set previous [[[lindex $flops end] findITerm QN] getNet]

  # Last QN, through a buffer, to scan_out. The RTL ties both top scan
  # outputs to the tie cell that also holds the edge slices' neighbor inputs,
  # so only the port leaves that net. The tie net still carries the port's
  # name, which a netlist written from the database would join to the port
  # again, so it is renamed.
  set tie_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_tail_$chain"]
  $scan_out connect $out_net
  if {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    $tie_net rename "scan_tie_low_$chain"
  }
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  $out_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr total [llength $flops]
}
puts "scan: $total flops on the top's 2 chains"

# A QN that fed its own SI before stitching and now feeds none is left as is,
# but an SI without a driver stops the stage.
set open {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "scan: [llength $open] scan inputs left open, such as [lrange $open 0 4]"
}

# buffers and inverters left without a load
# Placement buffers some of the QN to own SI links, and a buffer that drove
# only the SI has no load once the SI is stitched (place10753 and place10768
# on top-27, top-28 and top-32). Such cells are destroyed with their output
# nets until a pass finds none, since a removal can leave the cell before it
# unloaded too. remove_buffers is not used, because with an empty list it
# takes out every buffer of the design.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [lsearch [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0)} {
      continue
    }
    lappend unloaded $inst $net
  }
  if {![llength $unloaded]} {
    break
  }
  foreach {inst net} $unloaded {
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName]) and its net [expr {$net eq "NULL" ? "(none)" : [$net getName]}], which had no load"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $removed buffers and inverters without a load removed"

# The RTL's one tie-low cell holds the edge slices' neighbor inputs, which
# lie 446 um apart: top-22 routed that net 449 um, with a slew of 575 ps at
# u_slice0/nb_lo_in[1]. Each of its loads gets a tie cell of its own beside
# it.
foreach port [get_lib_pins -of_objects [get_lib_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}]] {
  repair_tie_fanout -separation 1 -verbose $port
}

# legalize the port and tie cells
global_connect
detailed_placement
check_placement -verbose
write_db $build_dir/scan.odb
