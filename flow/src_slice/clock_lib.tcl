# Clock tree procedures of the slice

# Nets of the tree below the clock port that drive flops, found through
# buffers and inverters only, so that no gated net is among them
proc free_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match SDF* $name] || [string match DFF* $name]} {
        set leaf 1
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock nets of the registers that drive a macro's inputs or take its outputs
proc data_register_nets {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {clk wclk rclk}} {
      continue
    }
    set pin [get_pins "$name/$mterm"]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set registers {}
  if {[llength $inputs]} {
    lappend registers {*}[get_fanin -to $inputs -flat -only_cells -startpoints_only]
  }
  if {[llength $outputs]} {
    lappend registers {*}[get_fanout -from $outputs -flat -only_cells -endpoints_only]
  }
  set nets {}
  foreach register $registers {
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin]} {
      set net [get_nets -quiet -of_objects $clock_pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# The leaf nearest the pin, among the preferred ones when there are any
proc nearest_leaf {leaves preferred iterm} {
  set candidates [lmap net $leaves {expr {[$net getName] in $preferred ? $net : [continue]}}]
  if {![llength $candidates]} {
    set candidates $leaves
  }
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach net $candidates {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Standard-cell area in um2, without macros, taps and fill
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Insertion from the clock pin to each group of clock pins, min and max, in ps
proc clock_budget {path label} {
  set groups [dict create flops {} stores {} deskews {}]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend groups flops $pin
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      dict lappend groups stores $pin
    }
  }
  foreach pin [get_pins -hierarchical {*/wclk */rclk}] {
    dict lappend groups deskews $pin
  }
  set handle [open $path w]
  puts $handle "group pins min_ps max_ps mean_ps"
  dict for {group pins} $groups {
    set low {}
    set high {}
    set sum 0.0
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lappend low $early
      lappend high $late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set line [format "%s %d %.1f %.1f %.1f" $group [llength $pins] \
      [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] [expr {$sum / [llength $pins]}]]
    puts $handle $line
    puts "$label: $line"
  }
  close $handle
}

# Moves a cell in front of a macro pin, out of the macro's halo
proc place_beside {inst iterm} {
  set block [ord::get_db_block]
  set gap [expr {round(($::macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  if {[$pin xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $gap - [[$inst getMaster] getWidth]}]
  } elseif {[$pin xMax] >= [$macro xMax]} {
    set x [expr {[$macro xMax] + $gap}]
  } elseif {[$pin yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - $gap - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$macro yMax] + $gap}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The net one buffer above a tree net
proc upstream {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}
