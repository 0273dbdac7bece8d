# Buffering along the routed way round the blocks, for the ECO stage
#
# A net from the south strip to the middle channel whose Steiner path
# crosses a slice is routed round it, through a column channel or a margin,
# since no layer crosses a slice. The resizer buffers such a net along the
# Steiner path: its buffers are legalized on both sides of the slice, and the
# wire between them still goes round (top-22: net12318, 153.4 um of
# half-perimeter routed 269.0 um, 537 ps of slew; rebuffered at 75 um, the
# same net kept one 252.6 um wire between its new buffers, 768 ps and
# -111.0 ps of setup).
#
# Here a single-load net over the slew limit gets the shortest rectilinear
# path from its driver to its load that keeps out of every block, and
# buffers along that path at most max_length um apart, so that each wire
# between two of them can be routed as the path runs.

# The blocks' outlines in um, shrunk by a margin so that a pin on an edge
# lies outside its block.
proc detour_blocks {shrink} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {[ord::dbu_to_microns [$box xMin]] + $shrink}] \
        [expr {[ord::dbu_to_microns [$box yMin]] + $shrink}] \
        [expr {[ord::dbu_to_microns [$box xMax]] - $shrink}] \
        [expr {[ord::dbu_to_microns [$box yMax]] - $shrink}]]
    }
  }
  return $boxes
}

# Whether the axis-parallel segment from (x1 y1) to (x2 y2) enters a box.
proc detour_blocked {boxes x1 y1 x2 y2} {
  set xl [expr {min($x1, $x2)}]
  set xh [expr {max($x1, $x2)}]
  set yl [expr {min($y1, $y2)}]
  set yh [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$xh > $bx1 && $xl < $bx2 && $yh > $by1 && $yl < $by2} {
      return 1
    }
  }
  return 0
}

# Shortest rectilinear path from one point to another outside the boxes, on
# the grid of the points' own coordinates and the lines just outside each
# box. Returns the corner points, ends included.
proc detour_path {boxes from to clearance} {
  lassign $from fx fy
  lassign $to tx ty
  set xs [list $fx $tx]
  set ys [list $fy $ty]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    lappend xs [expr {$bx1 - $clearance}] [expr {$bx2 + $clearance}]
    lappend ys [expr {$by1 - $clearance}] [expr {$by2 + $clearance}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set nx [llength $xs]
  set ny [llength $ys]
  set start [list [lsearch -real -exact $xs $fx] [lsearch -real -exact $ys $fy]]
  set goal [list [lsearch -real -exact $xs $tx] [lsearch -real -exact $ys $ty]]
  # Dijkstra over the grid; few hundred nodes, so a plain scan for the
  # nearest open node serves.
  set dist [dict create $start 0.0]
  set previous [dict create]
  set open [dict create $start 0.0]
  set done [dict create]
  while {[dict size $open]} {
    set node ""
    set best Inf
    dict for {key value} $open {
      if {$value < $best} {
        set best $value
        set node $key
      }
    }
    dict unset open $node
    dict set done $node 1
    if {$node eq $goal} {
      break
    }
    lassign $node i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} {
        continue
      }
      set next [list $ni $nj]
      if {[dict exists $done $next]} {
        continue
      }
      set x1 [lindex $xs $i]
      set y1 [lindex $ys $j]
      set x2 [lindex $xs $ni]
      set y2 [lindex $ys $nj]
      if {[detour_blocked $boxes $x1 $y1 $x2 $y2]} {
        continue
      }
      set cost [expr {$best + abs($x2 - $x1) + abs($y2 - $y1)}]
      if {![dict exists $dist $next] || $cost < [dict get $dist $next]} {
        dict set dist $next $cost
        dict set previous $next $node
        dict set open $next $cost
      }
    }
  }
  if {![dict exists $done $goal]} {
    return {}
  }
  set points {}
  set node $goal
  while 1 {
    lassign $node i j
    set points [linsert $points 0 [list [lindex $xs $i] [lindex $ys $j]]]
    if {$node eq $start} {
      break
    }
    set node [dict get $previous $node]
  }
  # only the corners
  set corners [list [lindex $points 0]]
  for {set k 1} {$k < [llength $points] - 1} {incr k} {
    lassign [lindex $corners end] ax ay
    lassign [lindex $points $k] bx by
    lassign [lindex $points [expr {$k + 1}]] cx cy
    if {!(($ax == $bx && $bx == $cx) || ($ay == $by && $by == $cy))} {
      lappend corners [list $bx $by]
    }
  }
  lappend corners [lindex $points end]
  return $corners
}

proc detour_length {points} {
  set length 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x1 y1
    lassign [lindex $points $k] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# The point at a distance along the path.
proc detour_point {points distance} {
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] x1 y1
    lassign [lindex $points $k] x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step} {
      set t [expr {$step > 0 ? double($distance) / $step : 0.0}]
      return [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

proc detour_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffers each single-load net that drives a pin of the report's max slew
# section along its path round the blocks, and has the resizer rebuffer
# each other such net at a Steiner length of wire_length um, which allows
# for its detours (top-22's net10926 from place10926: 34 loads, 111.3 um of
# half-perimeter, routed 136.9 um, 401.5 ps).
proc detour_buffers {report max_length buffer_cell wire_length} {
  set block [ord::get_db_block]
  set boxes [detour_blocks 1.0]
  set nets {}
  set section ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {$section eq "slew" && [string match *VIOLATED* $line]} {
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "detour: $report names $name, which is neither a pin nor a port"
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  close $handle
  set inserted 0
  set left {}
  set count 0
  dict for {name sta_net} $nets {
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
      lappend left $sta_net
      continue
    }
    set load [lindex $loads 0]
    set points [detour_path $boxes [detour_pin_center $driver] [detour_pin_center $load] 3.0]
    if {![llength $points]} {
      error "detour: no path round the blocks for $name"
    }
    set length [detour_length $points]
    set buffers [expr {int(ceil($length / $max_length)) - 1}]
    if {$buffers < 1} {
      lappend left $sta_net
      continue
    }
    # from the load back to the driver, each new buffer driving the last
    set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set step [expr {$length / ($buffers + 1)}]
    for {set k $buffers} {$k >= 1} {incr k -1} {
      lassign [detour_point $points [expr {$k * $step}]] x y
      set buffer_name "detour_${count}_$k"
      # insert_buffer may append a number to the names it is given
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pin -location [list $x $y] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"]
      set load_pin [get_pins [get_full_name $buffer]/A]
      incr inserted
    }
    puts [format "detour: %s, %.1f um round the blocks, %d buffers" $name $length $buffers]
    incr count
  }
  foreach sta_net $left {
    rsz::repair_net_cmd $sta_net [sta::distance_ui_sta $wire_length] 0 0
  }
  puts "detour: $inserted buffers on $count nets, [llength $left] nets rebuffered by the resizer at $wire_length um"
  return $inserted
}
