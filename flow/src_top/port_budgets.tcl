# Slice input port budgets at the top, and their repair in the ECO
#
# The top times a slice input against the slice's view, whose setup arc holds
# only the slice's own short path, so nothing in the flow keeps the top's
# side of the pin within its budget. A pin's figure here is its latest data
# arrival at SS less the slice's mean flop clock, taken as the clock's arrival
# at the slice's clock pin plus the mean flop insertion of the slice's clock
# budget. On top-47 that read 595.8 ps at u_slice1/st_sel[5] where flat timing
# read 572.5 ps, so it errs on the side of a repair.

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

# The chain that drives a slice pin: the register that launches it and the
# buffers and inverters after it, in order from the register, or {} where
# the chain meets another cell.
proc budget_chain {block pin_name} {
  lassign [split $pin_name /] slice_name term
  set net [[[$block findInst $slice_name] findITerm $term] getNet]
  set cells {}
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
      return [list $driver [lreverse $cells]]
    }
    if {![string match INV* [$master getName]] && ![string match BUF* [$master getName]]} {
      return {}
    }
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Every pin whose figure exceeds its budget less the margin gets the
# buffers and inverters of its chain spread evenly along the shortest path
# round the slices from its register's output to the pin (detour.tcl). The
# register keeps its place and its clock. The chain's nets lose their wires,
# so that the caller routes them again. Returns the names of the moved cells.
proc budget_repair {budgets flop_mean margin} {
  set block [ord::get_db_block]
  set boxes [detour_blocks 1.0]
  set repaired 0
  set moved {}
  foreach row [slice_input_figures $budgets $flop_mean] {
    lassign $row pin figure budget
    if {$figure <= $budget - $margin} {
      continue
    }
    set chain [budget_chain $block $pin]
    if {![llength $chain] || ![llength [lindex $chain 1]]} {
      puts [format "eco: %s at %.1f ps against its %.1f ps budget has no chain of buffers and inverters to place, left as it is" \
        $pin $figure $budget]
      continue
    }
    lassign $chain output cells
    lassign [split $pin /] slice_name term
    set points [detour_path $boxes [detour_pin_center $output] \
      [detour_pin_center [[$block findInst $slice_name] findITerm $term]] 3.0]
    if {![llength $points]} {
      error "port_budgets: no path round the blocks to $pin"
    }
    set length [detour_length $points]
    set step [expr {$length / ([llength $cells] + 1)}]
    set k 0
    foreach inst $cells {
      incr k
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lassign [detour_point $points [expr {$k * $step}]] x y
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
    puts [format "eco: %s at %.1f ps against its %.1f ps budget: %d cells after %s spread over %.1f um round the slices" \
      $pin $figure $budget [llength $cells] [[$output getInst] getName] $length]
    incr repaired
  }
  puts "eco: $repaired slice inputs within $margin ps of their budget, [llength $moved] cells placed again"
  return $moved
}
