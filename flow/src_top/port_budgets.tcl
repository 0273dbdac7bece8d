# The slice's input port budgets at the top, and the ECO's repair of them
#
# The top times each slice input against the slice's timing view, whose
# setup arc holds the slice's own path from the pin, not the pin's budget.
# A slice whose path from a pin is short leaves the top free to spend the
# rest of the cycle on its side, and the placer then needs no reason to put
# a station's second stage beside its slice. On top-47, global placement
# left u_station1's st_sel[5] register in the south strip, 118 um below
# slice 1's pin, with its output inverter in the north strip; the wire
# between them took six buffers, and the pin's data arrived 572.5 ps after
# slice 1's mean flop clock at SS, against the budget of 500 ps (flat
# reports of top-47).
#
# Here a pin's figure is its latest data arrival at SS less the slice's
# mean flop clock, which is the clock's latest arrival at the slice's clock
# pin plus the mean insertion of the slice's flops in its clock budget. The
# budget of each input group is the slice constraints' set_input_delay -max.
# On top-47 this read 595.8 ps at u_slice1/st_sel[5], where flat timing,
# which takes the mean of the flops' own arrivals, read 572.5 ps: the
# figure here errs on the side of a repair.

# {patterns budget} for each input group with a max budget in the slice's
# constraints. Lines of the form
#   set NAME [get_ports {PATTERNS}]
#   set_input_delay {*}$core -max VALUE $NAME | [get_ports {PATTERNS}]
proc slice_input_budgets {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set sets {}
  set budgets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]$} $line -> name patterns]} {
      dict set sets $name $patterns
    } elseif {[regexp {^set_input_delay } $line] && [string match "* -max *" $line]} {
      if {![regexp {^set_input_delay \{\*\}\$core -max ([\d.]+) (\$(\w+)|\[get_ports \{([^\}]*)\}\])$} $line -> value target name patterns]} {
        error "port_budgets: unparsed input delay in $sdc: $line"
      }
      if {$name ne ""} {
        if {![dict exists $sets $name]} {
          error "port_budgets: $sdc uses \$$name before it sets it"
        }
        set patterns [dict get $sets $name]
      }
      lappend budgets [list $patterns $value]
    }
  }
  if {![llength $budgets]} {
    error "port_budgets: no input budget in $sdc"
  }
  return $budgets
}

# The slice's mean flop insertion from its clock budget file (a row
# "flops PINS MIN MAX MEAN").
proc slice_flop_mean {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^flops\s+\d+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)$} [string trim $line] -> mean]} {
      return $mean
    }
  }
  error "port_budgets: no flops row in $path"
}

proc budget_untimed {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e20}]
}

# {pin figure budget} for every slice input pin in a budget group that the
# top times, worst first.
proc slice_input_figures {budgets flop_mean} {
  set figures {}
  foreach slice [get_cells -quiet *] {
    if {[get_property $slice ref_name] ne "src_slice"} {
      continue
    }
    set name [get_full_name $slice]
    # the rising edge, which the slice's flops take
    set clock [get_property [get_pins $name/clk] arrival_max_rise]
    if {[budget_untimed $clock]} {
      error "port_budgets: no clock arrival at $name/clk"
    }
    set mean [expr {$clock + $flop_mean}]
    foreach row $budgets {
      lassign $row patterns budget
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          if {[budget_untimed $late]} {
            continue
          }
          lappend figures [list [get_full_name $pin] [expr {$late - $mean}] $budget]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 1 $figures]
}

# The chain that drives a slice pin: the cells back from the pin through
# buffers and inverters to the register that launches it. Returns
# {register {inverters} {buffers}}, or {} where the chain meets another cell.
proc budget_chain {block pin_name} {
  lassign [split $pin_name /] slice_name term
  set net [[[$block findInst $slice_name] findITerm $term] getNet]
  set inverters {}
  set buffers {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $inst $inverters $buffers]
    }
    set cell [$master getName]
    if {[string match INV* $cell]} {
      lappend inverters $inst
    } elseif {[string match BUF* $cell]} {
      lappend buffers $inst
    } else {
      return {}
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# The point just outside the slice's halo beside a pin, in dbu
proc budget_target {block pin_name halo} {
  lassign [split $pin_name /] slice_name term
  set inst [$block findInst $slice_name]
  lassign [[$inst findITerm $term] getAvgXY] ok x y
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu [expr {$halo + 0.5}]]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance tx ty
  return [list $tx $ty]
}

# Every pin whose figure exceeds its budget less the margin gets its launch
# register and the buffers and inverters after it moved beside it, since
# the wire that they drove shrinks to a few um. The register's own input,
# from the station's first stage, then has the whole cycle less its launch.
# The buffers stay: their removal (remove_buffers) stopped in the global
# router (GRT-0703) on a net whose routed wire no longer reached a pin,
# with or without those wires destroyed first, and a buffer beside its
# load costs about 25 ps at SS. The moved cells are left for the caller's
# legalization, and their nets' wires are destroyed, so that the caller
# routes them again. Returns the names of the moved cells.
proc budget_repair {budgets flop_mean margin halo} {
  set block [ord::get_db_block]
  set repaired 0
  set moved {}
  foreach row [slice_input_figures $budgets $flop_mean] {
    lassign $row pin figure budget
    if {$figure <= $budget - $margin} {
      continue
    }
    set chain [budget_chain $block $pin]
    if {![llength $chain]} {
      puts [format "eco: %s at %.1f ps against its %.1f ps budget is driven through a cell other than a buffer or an inverter, left as it is" \
        $pin $figure $budget]
      continue
    }
    lassign $chain register inverters buffers
    lassign [budget_target $block $pin $halo] x y
    foreach inst [concat [list $register] $inverters $buffers] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
    puts [format "eco: %s at %.1f ps against its %.1f ps budget: %s, %d inverters and %d buffers to (%.1f, %.1f)" \
      $pin $figure $budget [$register getName] [llength $inverters] [llength $buffers] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr repaired
  }
  puts "eco: $repaired slice inputs within $margin ps of their budget, [llength $moved] cells moved beside them"
  return [lsort -unique $moved]
}
