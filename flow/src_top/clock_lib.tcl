# Clock tree procedures of the top

# A buffer of the trunk or H-tree at x, y (um), fed from a net; returns its
# output net
proc tree_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_buffers $inst
  return $net
}

proc tree_cells {} {
  return $::tree_buffers
}

# Legalizes the new tree cells and fixes them, so that later legalization
# leaves the trunk and the H-tree where they were built.
proc legalize_tree {} {
  detailed_placement
  foreach inst $::tree_buffers {
    $inst setPlacementStatus FIRM
  }
}

# Buffers in series ahead of input pins that share a net, placed at the
# net's driver, one master a stage
proc delay_chain {iterms masters name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set location [[[$net getFirstOutput] getInst] getLocation]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::tree_buffers $inst
    incr index
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "clock: [llength $masters] buffers ahead of [llength $iterms] pins, such as [[[lindex $iterms 0] getInst] getName]"
}

# The stages of a delay chain for a delay in ps. Every stage is a coarse or a
# fine buffer, which in a chain add about coarse_ps and fine_ps at the slow
# corner, so a chain of n stages covers n * fine_ps to n * coarse_ps in steps
# of their difference.
proc chain_masters {delay coarse fine coarse_ps fine_ps} {
  set best {}
  set best_error [expr {abs($delay)}]
  for {set stages 1} {$stages <= 8} {incr stages} {
    for {set coarse_count 0} {$coarse_count <= $stages} {incr coarse_count} {
      set error [expr {abs($delay - $coarse_count * $coarse_ps - ($stages - $coarse_count) * $fine_ps)}]
      if {$error < $best_error - 0.5} {
        set best [concat [lrepeat $coarse_count $coarse] [lrepeat [expr {$stages - $coarse_count}] $fine]]
        set best_error $error
      }
    }
  }
  return $best
}

# Moves a clock gate to the middle of the registers that it clocks
proc centre_on {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

# Clock pins of the flip-flops below a tree cell's input, through buffers,
# inverters and clock gates
proc group_clock_pins {input} {
  set pins {}
  set queue [list [$input getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set name [[$load getMaster] getName]
        if {[string match SDF* $name]} {
          lappend pins [get_pins "[$load getName]/CLK"]
        } elseif {[regexp {^(BUF|INV|ICG)} $name]} {
          lappend queue $load
        }
      }
    }
  }
  return $pins
}

# Clock pins of the flip-flops on one clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Min, max and mean arrival in ps over pins, late at the slow corner by
# default and early at the fast corner with -early
proc arrival {pins {side late}} {
  set property [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values [lmap pin $pins {get_property $pin $property}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# One group of a clock budget (group pins min_ps max_ps mean_ps), as a dict
proc budget_row {path group} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq $group} {
      return [dict create pins [lindex $line 1] min [lindex $line 2] max [lindex $line 3] mean [lindex $line 4]]
    }
  }
  error "clock: no $group in $path"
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

# Insertion to each group of clock pins, late at the slow corner and early at
# the fast one, with the slices' registers counted from their pins
proc clock_report {path slices slice_insertion} {
  set groups [dict create \
    slice_pins [lmap inst $slices {get_pins [$inst getName]/clk}] \
    clk_flops [register_clock_pins clk] \
    reg_clk_flops [register_clock_pins reg_clk]]
  set handle [open $path w]
  puts $handle "group pins slow_min_ps slow_max_ps slow_mean_ps fast_min_ps fast_max_ps fast_mean_ps"
  dict for {group pins} $groups {
    set line [format "%s %d %.1f %.1f %.1f %.1f %.1f %.1f" $group [llength $pins] {*}[arrival $pins late] {*}[arrival $pins early]]
    puts $handle $line
    puts "clock: $line"
  }
  lassign [arrival [dict get $groups slice_pins] late] low high mean
  set line [format "slice_flops_estimate 0 %.1f %.1f %.1f" [expr {$low + $slice_insertion}] [expr {$high + $slice_insertion}] [expr {$mean + $slice_insertion}]]
  puts $handle "$line (slice insertion $slice_insertion ps at the slow corner)"
  puts "clock: $line"
  close $handle
}
