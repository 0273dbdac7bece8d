# Scan chain procedures of the top

# Position of a point (dbu) along the ring of margins and strips: the
# distance along the die edge nearest to it, anticlockwise from the
# south-west corner, and the depth from that edge
proc ring_position {x y} {
  set die [[ord::get_db_block] getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set distances [list [list $y south] [list [expr {$width - $x}] east] [list [expr {$height - $y}] north] [list $x west]]
  lassign [lindex [lsort -integer -index 0 $distances] 0] depth edge
  switch $edge {
    south { set along $x }
    east { set along [expr {$width + $y}] }
    north { set along [expr {$width + $height + $width - $x}] }
    west { set along [expr {2 * $width + $height + $height - $y}] }
  }
  return [list $along $depth]
}

# The flops of one chain in order, from the scan input's net
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [$block findNet "scan_head_$chain"]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Connects each SI to the QN before it, the first to the chain's head net
proc stitch {chain flops} {
  set previous [[ord::get_db_block] findNet "scan_head_$chain"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
}

# Flops ordered by the leaf net on their clock pin, leaves in their order
# along the ring from a start (dbu along it), and flops along the ring
# within a leaf
proc order_by_leaf {flops start} {
  set die [[ord::get_db_block] getDieArea]
  set perimeter [expr {2 * ([$die xMax] + [$die yMax])}]
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set entries {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set leaf_along [lindex [ring_position [expr {$sum_x / $count}] [expr {$sum_y / $count}]] 0]
    set leaf_along [expr {($leaf_along - $start + $perimeter) % $perimeter}]
    foreach flop $members {
      set along [lindex [ring_position {*}[$flop getLocation]] 0]
      lappend entries [list $leaf_along $leaf [expr {($along - $start + $perimeter) % $perimeter}] $flop]
    }
  }
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  return [lmap entry $entries {lindex $entry 3}]
}
