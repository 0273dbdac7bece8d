# Checks that stop a stage, each raising an error that names what failed

# Every timing endpoint has a clock and a constraint
proc check_constrained {} {
  set clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks -loops]
  if {!$clean} {
    error "check: check_setup found unconstrained endpoints, ports without delays, unclocked registers, loops or bad generated clocks"
  }
  puts "check: every endpoint is constrained"
}

# Every macro is fixed inside the core, on the manufacturing grid and clear of
# the others, and the edge that holds its pins faces rows of standard cells.
proc check_macros {clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set failures {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }

    # the pin edge, from the signal pins' shapes
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        lappend pin_x [$pin xMin] [$pin xMax]
        lappend pin_y [$pin yMin] [$pin yMax]
      }
    }
    set pin_x [lsort -integer $pin_x]
    set pin_y [lsort -integer $pin_y]
    set step [expr {round($clearance * $dbu)}]
    set middle_x [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
    set middle_y [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2}]
    if {[lindex $pin_x 0] == [$box xMin]} {
      set probe [list [expr {[$box xMin] - $step}] $middle_y]
    } elseif {[lindex $pin_x end] == [$box xMax]} {
      set probe [list [expr {[$box xMax] + $step}] $middle_y]
    } elseif {[lindex $pin_y 0] == [$box yMin]} {
      set probe [list $middle_x [expr {[$box yMin] - $step}]]
    } else {
      set probe [list $middle_x [expr {[$box yMax] + $step}]]
    }
    lassign $probe probe_x probe_y
    set facing 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$probe_x >= [$row_box xMin] && $probe_x <= [$row_box xMax] && $probe_y >= [$row_box yMin] && $probe_y <= [$row_box yMax]} {
        set facing 1
        break
      }
    }
    if {!$facing} {
      lappend failures "the pins of $name face no standard-cell rows"
    }
  }
  if {[llength $failures]} {
    error "check: [join $failures {; }]"
  }
  puts "check: [llength $macros] macros are legal and face standard cells"
}

# Every supply pin of every instance is on its net, and each net's grid is whole
proc check_supplies {} {
  set block [ord::get_db_block]
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $failures]} {
    error "check: [llength $failures] supply pins are unconnected, such as [lrange $failures 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::build_dir grid_$net.rpt]
  }
  puts "check: every supply pin is connected"
}

# Fill after routing, then the placement and supply checks
# Rows hold cells of all three Vt implants, and each takes fillers of its own.
proc fill_and_check {} {
  set fillers {}
  foreach vt $::env(VTS) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supplies
}
