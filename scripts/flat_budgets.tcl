# The slice's port budgets in flat timing, sourced by flat_timing.tcl and
# flat_reports.tcl after flat_load.tcl

proc untimed {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e9}]
}

# Mean clock arrival at each slice's flops, late and early: {slice {late
# early}}. The slice's port budgets count from its mean flop arrival.
proc slice_means {slices arrivals} {
  set means {}
  foreach slice $slices {
    set late {}
    set early {}
    foreach row $arrivals {
      lassign $row name late_time early_time
      if {[string match $slice/* $name] && [string match */CLK $name]
          && ![untimed $late_time] && ![untimed $early_time]} {
        lappend late $late_time
        lappend early $early_time
      }
    }
    if {![llength $late]} {
      judge 0 "$::label: no flop of $slice has a clock arrival"
      finish
    }
    dict set means $slice [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  }
  return $means
}

# Port budgets of the slice, as its constraints of the mode give them:
# {group {patterns {input|output max|min value ...}}}. Sets slice_period
# and slice_uncertainty(setup|hold) from the same file.
proc slice_port_budgets {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set sets {}
  set budgets {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]$} $line -> name patterns]} {
      dict set sets $name $patterns
    } elseif {[regexp {^create_clock .*-period ([\d.]+)} $line -> period]} {
      set ::slice_period $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+)} $line -> side value]} {
      set ::slice_uncertainty($side) $value
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp {^set_(input|output)_delay \{\*\}\$core -(max|min) (-?[\d.]+) (\$(\w+)|\[get_ports \{([^\}]*)\}\])$} $line -> direction side value target name patterns]} {
        judge 0 "$::label: unparsed port delay in $path: $line"
        continue
      }
      if {$name ne ""} {
        if {![dict exists $sets $name]} {
          judge 0 "$::label: $path sets no \$$name before it is used"
          continue
        }
        set group $name
        set patterns [dict get $sets $name]
      } else {
        set group [lindex [split $patterns "\[*"] 0]
        regsub {_$} $group {} group
      }
      dict set budgets $group patterns $patterns
      dict set budgets $group $direction $side $value
    }
  }
  foreach name {slice_period slice_uncertainty(setup) slice_uncertainty(hold)} {
    if {![info exists ::$name]} {
      judge 0 "$::label: no $name in $path"
      finish
    }
  }
  if {![dict size $budgets]} {
    judge 0 "$::label: no port budget in $path"
    finish
  }
  return $budgets
}

# Each slice pin is read at the leaf pins beside it: the loads of an input
# and the driver of an output, both the slice's port buffers. An input's
# figure is its data arrival after the slice's mean flop clock, late for max
# and early for min. An output's figure is the output delay that the top's
# required time leaves, against the capture clock of the slice's mean flop,
# early for setup and late for hold, with the slice's uncertainties. Every
# figure is then held to the slice's input or output delay.
proc pin_figures {means slice pin direction} {
  lassign [dict get $means $slice] late_mean early_mean
  set net [get_nets -quiet $slice/[get_property $pin lib_pin_name]]
  if {![llength $net]} {
    return {}
  }
  set leaves [lmap leaf [get_pins -quiet -of_objects $net] {
    expr {[get_property $leaf is_hierarchical] ? [continue] : $leaf}
  }]
  set figures {}
  foreach leaf $leaves {
    set leaf_direction [get_property $leaf direction]
    foreach edge {rise fall} {
      if {$direction eq "input" && $leaf_direction eq "input"} {
        set late [get_property $leaf arrival_max_$edge]
        set early [get_property $leaf arrival_min_$edge]
        if {[untimed $late] || [untimed $early]} {
          continue
        }
        dict lappend figures max [expr {$late - $late_mean}]
        dict lappend figures min [expr {$early - $early_mean}]
      } elseif {$direction eq "output" && $leaf_direction eq "output"} {
        set late [get_property $leaf arrival_max_$edge]
        set early [get_property $leaf arrival_min_$edge]
        set setup_slack [get_property $leaf slack_max_$edge]
        set hold_slack [get_property $leaf slack_min_$edge]
        if {[untimed $late] || [untimed $early] || [untimed $setup_slack] || [untimed $hold_slack]} {
          continue
        }
        set setup_required [expr {$late + $setup_slack}]
        set hold_required [expr {$early - $hold_slack}]
        dict lappend figures max [expr {$early_mean + $::slice_period - $::slice_uncertainty(setup) - $setup_required}]
        dict lappend figures min [expr {$late_mean + $::slice_uncertainty(hold) - $hold_required}]
      }
    }
  }
  return $figures
}

# One row for each group and direction of the budgets, over every slice:
# {group direction pins untimed {max pin} {min pin} budget_max budget_min}.
# A group of which no pin matches is judged as failed.
proc port_budget_rows {budgets slices means} {
  set rows {}
  foreach group [dict keys $budgets] {
    set patterns [dict get $budgets $group patterns]
    foreach direction {input output} {
      if {![dict exists $budgets $group $direction]} {
        continue
      }
      set count 0
      set untimed_count 0
      set worst_max {}
      set worst_min {}
      foreach slice $slices {
        foreach pattern $patterns {
          foreach pin [get_pins -quiet $slice/$pattern] {
            if {[get_property $pin direction] ne $direction} {
              continue
            }
            incr count
            set figures [pin_figures $means $slice $pin $direction]
            if {![dict exists $figures max]} {
              incr untimed_count
              continue
            }
            set high [tcl::mathfunc::max {*}[dict get $figures max]]
            set low [tcl::mathfunc::min {*}[dict get $figures min]]
            if {$worst_max eq "" || $high > [lindex $worst_max 0]} {
              set worst_max [list $high [get_full_name $pin]]
            }
            if {$worst_min eq "" || $low < [lindex $worst_min 0]} {
              set worst_min [list $low [get_full_name $pin]]
            }
          }
        }
      }
      if {!$count} {
        judge 0 "$::label: no $direction pin of the slices matches $patterns"
        continue
      }
      lappend rows [list $group $direction $count $untimed_count $worst_max $worst_min \
        [dict get $budgets $group $direction max] [dict get $budgets $group $direction min]]
    }
  }
  return $rows
}
