# Flat timing of the assembled block in one corner and one mode: sta -exit scripts/flat_timing.tcl
# FLAT_CORNER (SS or FF), FLAT_MODE (func or shift), FLAT_SLICE_NETLIST,
# FLAT_TOP_NETLIST, FLAT_SLICE_SPEF, FLAT_TOP_SPEF, FLAT_BUDGET (the slice's
# clock budget of this corner), FLAT_SLICE_SDC (the slice's constraints of
# the mode, with its port budgets), FLAT_REPORT (paths, written beside), KIT.

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] flat_budgets.tcl]

# clocked sinks
set unclocked [unclocked_sinks]
judge [expr {![llength $unclocked]}] "$label: every flop and SRAM clock pin clocked[expr {[llength $unclocked] ? ", [llength $unclocked] not, such as [lrange $unclocked 0 1]" : ""}]"

# setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  judge [expr {$worst >= 0}] [format "%s: %s WNS %.1f ps, TNS %.1f ps" $label $check $worst $total]
}
if {[info exists ::env(FLAT_REPORT)]} {
  report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLAT_REPORT)
}

# The slice's port budgets, in both modes: what the top delivers at every
# slice pin, on both sides, against the slice's input and output delays.
# Sign-off times the top on the slice's timing view, whose arcs hold the
# slice's own paths, so a pin can miss its budget while every path of the
# block meets timing (top-47's st_sel inputs, 572.5 ps against 500 ps).
set slice_sdc [need FLAT_SLICE_SDC]
if {![file exists $slice_sdc]} {
  judge 0 "$label: $slice_sdc is missing"
  finish
}
set arrivals [clock_sink_arrivals]
if {![dict exists $arrivals clk]} {
  judge 0 "$label: no clock arrival of clk"
  finish
}
set means [slice_means $slices [dict get $arrivals clk]]
foreach row [port_budget_rows [slice_port_budgets $slice_sdc] $slices $means] {
  lassign $row group direction count untimed_count worst_max worst_min budget_max budget_min
  if {$worst_max eq ""} {
    judge 0 "$label: $group $direction budget: none of its $count pins timed"
    continue
  }
  set pins [expr {$untimed_count ? "[expr {$count - $untimed_count}] of $count pins timed" : "$count pins"}]
  judge [expr {[lindex $worst_max 0] <= $budget_max}] [format "%s: %s %s max %.1f ps at %s, budget %.1f ps (%s)" \
    $label $group $direction {*}$worst_max $budget_max $pins]
  judge [expr {[lindex $worst_min 0] >= $budget_min}] [format "%s: %s %s min %.1f ps at %s, budget %.1f ps (%s)" \
    $label $group $direction {*}$worst_min $budget_min $pins]
}

if {$mode ne "func"} {
  finish
}

# slew inside the slices
# Sign-off times the slice alone with a BUFx4 driving each input, and the top
# on the slice's view; only here do the top's wires drive the cells inside a
# slice. Every pin inside the slices stays within its Liberty limit. Pins of
# the top are sign-off's own check and are only counted here.
set slew_report [file rootname $::env(FLAT_REPORT)]_slew.rpt
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators
sta::redirect_file_end
set handle [open $slew_report]
set inside {}
set outside 0
set unparsed {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
    if {[string match u_slice* $pin]} {
      dict set inside $pin $slew
    } else {
      incr outside
    }
    continue
  }
  lappend unparsed $line
}
close $handle
judge [expr {![llength $unparsed]}] "$label: slew report read[expr {[llength $unparsed] ? ", [llength $unparsed] lines not understood, such as [lrange $unparsed 0 1]" : ""}]"
set over [lsort -real -decreasing -index 1 [lmap {pin slew} $inside {list $pin $slew}]]
set by_slice {}
foreach row $over {
  dict incr by_slice [lindex [split [lindex $row 0] /] 0]
}
set by_slice [join [lmap slice [lsort [dict keys $by_slice]] {format "%s %d" $slice [dict get $by_slice $slice]}] ", "]
judge [expr {![llength $over]}] "$label: slew within the limit at every pin inside the slices[expr {[llength $over] ? ", [llength $over] over ($by_slice), worst [join [lindex $over 0]] and [join [lindex $over 1]]" : ""}]"
note "$label: $outside pins of the top over their slew limit (sign-off's electrical check)"

# insertion and skew of each clock, over the hierarchy
foreach clock [lsort [dict keys $arrivals]] {
  set pins [dict get $arrivals $clock]
  set late [lsort -real -index 1 $pins]
  lassign [lindex $late end] latest_pin latest
  lassign [lindex $late 0] earliest_pin earliest
  set skew [expr {$latest - $earliest}]
  set text [format "%s: %s insertion at most %.1f ps over %d pins (%s)" $label $clock $latest [llength $pins] $latest_pin]
  if {$corner eq "SS"} {
    judge [expr {$latest <= 595.0}] "$text, limit 595 ps"
    judge [expr {$skew <= 100.0}] [format "%s: %s skew %.1f ps, from %s to %s, limit 100 ps" $label $clock $skew $earliest_pin $latest_pin]
  } else {
    note $text
    note [format "%s: %s skew %.1f ps" $label $clock $skew]
  }
  set flops {}
  set srams {}
  foreach entry $late {
    if {[string match */CLK [lindex $entry 0]]} {
      lappend flops [lindex $entry 1]
    } else {
      lappend srams [lindex $entry 1]
    }
  }
  if {[llength $flops] && [llength $srams]} {
    note [format "%s: %s skew over the flops alone %.1f ps, SRAM clock pins from %.1f to %.1f ps" $label $clock \
      [expr {[lindex $flops end] - [lindex $flops 0]}] [lindex $srams 0] [lindex $srams end]]
  }
}
note [format "%s: worst launch to capture skew %.1f ps for setup, %.1f ps for hold" $label \
  [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]

# The slice's clock budget, against the flat insertion from each slice's
# clock pin. The pin's arrival is read at the top's buffer that drives it.
set budget [need FLAT_BUDGET]
if {![file exists $budget]} {
  judge 0 "$label: the slice's clock budget $budget is missing"
  finish
}
set budget_rows [read_clock_budget $budget]
if {[dict size $budget_rows] != 3} {
  judge 0 "$label: $budget holds [dict size $budget_rows] groups, 3 expected"
  finish
}
set clock_pins [dict get $arrivals clk]
foreach slice $slices {
  set groups [slice_insertion $slice $clock_pins]
  set worst 0.0
  set detail {}
  dict for {group rows} $budget_rows {
    lassign $rows budget_low budget_high
    if {![dict exists $groups $group]} {
      set worst 1e9
      lappend detail "no $group"
      continue
    }
    set high [tcl::mathfunc::max {*}[lmap row [dict get $groups $group] {lindex $row 0}]]
    set low [tcl::mathfunc::min {*}[lmap row [dict get $groups $group] {lindex $row 1}]]
    set worst [tcl::mathfunc::max $worst [expr {abs($high - $budget_high)}] [expr {abs($low - $budget_low)}]]
    lappend detail [format "%s %.1f to %.1f against %.1f to %.1f" $group $low $high $budget_low $budget_high]
  }
  judge [expr {$worst <= 25.0}] [format "%s: %s clock budget within 25 ps, off by %.1f ps (%s)" $label $slice $worst [join $detail ", "]]
}
finish
