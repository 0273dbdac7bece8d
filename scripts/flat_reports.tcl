# Flat reports of the assembled block in one corner and one mode: sta -exit scripts/flat_reports.tcl
# The same settings as flat_timing.tcl, with FLAT_REPORT_DIR for the reports
# and FLAT_SLICE_SDC, the slice's constraints of the mode.

set check_name flat_reports
set report_dir [expr {[info exists ::env(FLAT_REPORT_DIR)] ? $::env(FLAT_REPORT_DIR) : ""}]
if {$report_dir eq ""} {
  puts "flat_reports: FAIL FLAT_REPORT_DIR is not set"
  exit 1
}
file mkdir $report_dir
set ::env(FLAT_REPORT) $report_dir/[string map {" " _} "$::env(FLAT_MODE) $::env(FLAT_CORNER)"].rpt
source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] flat_budgets.tcl]
set stem $report_dir/${mode}_$corner
set summary [open $stem.rpt w]
proc out {text} {
  puts $::summary $text
}
# captured reports, without the tool's warnings
proc out_report {text} {
  out [join [lmap line [split [string trimright $text] "\n"] {expr {[string match Warning* $line] ? [continue] : $line}}] "\n"]
}
out "Flat timing of src_top, mode $mode, corner $corner"
out "slice netlist $slice_netlist, SPEF $slice_spef (one copy a slice)"
out "top netlist $top_netlist, SPEF $top_spef"
out "Times in ps. Arrivals carry the early (0.95) and late (1.05) derates, the SRAMs 0.90 and 1.10."

# worst paths of each path group
report_checks -path_delay max -group_path_count 5 -digits 1 > ${stem}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> ${stem}_paths.rpt

# setup and hold summary
out "\nSetup and hold"
out [format "%-6s %10s %12s %10s" check WNS TNS violations]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  out [format "%-6s %10.1f %12.1f %10d" $check $worst $total $count]
  note [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $label $check $worst $total $count]
}
out "\nWorst slack of each path group"
sta::redirect_string_begin
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1
out_report [sta::redirect_string_end]

# insertion and skew of each clock
# A sink that the clock does not reach in this mode, such as a flop behind
# a gate that case analysis closes, is counted apart.
set arrivals {}
set untimed_sinks {}
dict for {clock rows} [clock_sink_arrivals] {
  foreach row $rows {
    if {[untimed [lindex $row 1]] || [untimed [lindex $row 2]]} {
      dict lappend untimed_sinks $clock [lindex $row 0]
    } else {
      dict lappend arrivals $clock $row
    }
  }
}
judge [expr {[dict size $arrivals] > 0}] "$label: clock arrivals at [tcl::mathop::+ 0 {*}[lmap {clock pins} $arrivals {llength $pins}]] sinks"
out "\nClock insertion from the block's clock pins, over every flop and SRAM clock pin"
out [format "%-8s %-6s %7s %9s %9s %9s %9s" clock sinks pins early_min late_max late_skew kind]
foreach clock [lsort [dict keys $arrivals]] {
  set rows [dict get $arrivals $clock]
  foreach kind {all flops srams} {
    set pins [switch $kind {
      all {set rows}
      flops {lmap row $rows {expr {[string match */CLK [lindex $row 0]] ? $row : [continue]}}}
      srams {lmap row $rows {expr {[string match */CLK [lindex $row 0]] ? [continue] : $row}}}
    }]
    if {![llength $pins]} {
      continue
    }
    set late [lmap row $pins {lindex $row 1}]
    set early [lmap row $pins {lindex $row 2}]
    set latest [tcl::mathfunc::max {*}$late]
    out [format "%-8s %-6s %7d %9.1f %9.1f %9.1f" $clock $kind [llength $pins] \
      [tcl::mathfunc::min {*}$early] $latest [expr {$latest - [tcl::mathfunc::min {*}$late]}]]
    if {$kind eq "all"} {
      note [format "%s: %s insertion %.1f to %.1f ps over %d sinks, skew %.1f ps" $label $clock \
        [tcl::mathfunc::min {*}$early] $latest [llength $pins] [expr {$latest - [tcl::mathfunc::min {*}$late]}]]
    }
  }
}
dict for {clock pins} $untimed_sinks {
  out [format "%s: %d sinks without a clock arrival in this mode, such as %s" $clock [llength $pins] [lindex $pins 0]]
  note [format "%s: %s reaches no arrival at %d sinks, such as %s" $label $clock [llength $pins] [lindex $pins 0]]
}
out [format "worst launch to capture skew: %.1f ps for setup, %.1f ps for hold" \
  [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
out_report [sta::redirect_string_end]

# The slice's port budgets count from its mean flop arrival, so the top's
# figures below do the same.
set means [slice_means $slices [dict get $arrivals clk]]

# partition clock budget, in functional mode
if {$mode eq "func"} {
  set budget [need FLAT_BUDGET]
  if {![file exists $budget]} {
    judge 0 "$label: the slice's clock budget $budget is missing"
    finish
  }
  set budget_rows [read_clock_budget $budget]
  judge [expr {[dict size $budget_rows] == 3}] "$label: [dict size $budget_rows] groups in $budget, 3 expected"
  out "\nPartition clock budget: insertion from each slice's clock pin (read at the top's driver)"
  out "against the slice's budget $budget"
  out [format "%-9s %-8s %6s %8s %8s %10s %10s %8s %8s" slice group pins min max budget_min budget_max off_min off_max]
  set worst 0.0
  foreach slice $slices {
    set groups [slice_insertion $slice [dict get $arrivals clk]]
    dict for {group rows} $budget_rows {
      lassign $rows budget_low budget_high
      if {![dict exists $groups $group]} {
        judge 0 "$label: $slice has no $group"
        continue
      }
      set pins [dict get $groups $group]
      set high [tcl::mathfunc::max {*}[lmap row $pins {lindex $row 0}]]
      set low [tcl::mathfunc::min {*}[lmap row $pins {lindex $row 1}]]
      set worst [tcl::mathfunc::max $worst [expr {abs($high - $budget_high)}] [expr {abs($low - $budget_low)}]]
      out [format "%-9s %-8s %6d %8.1f %8.1f %10.1f %10.1f %+8.1f %+8.1f" $slice $group [llength $pins] \
        $low $high $budget_low $budget_high [expr {$low - $budget_low}] [expr {$high - $budget_high}]]
    }
  }
  note [format "%s: slice clock budget met within %.1f ps in all placements" $label $worst]
}

set slice_sdc [need FLAT_SLICE_SDC]
if {![file exists $slice_sdc]} {
  judge 0 "$label: $slice_sdc is missing"
  finish
}
set budgets [slice_port_budgets $slice_sdc]
out "\nPort budgets: what the top delivers at each slice's pins, against the slice's budget in $slice_sdc"
out "Inputs: data arrival after the slice's mean flop clock. Outputs: the output delay left by the top's required time."
out "Max is met at or below the budget, min at or above it."
out [format "%-12s %-6s %5s %8s %8s %8s  %8s %8s %8s  %s" group dir pins max budget margin min budget margin "worst pins (max, min)"]
foreach row [port_budget_rows $budgets $slices $means] {
  lassign $row group direction count untimed_count worst_max worst_min budget_max budget_min
  if {$worst_max eq ""} {
    out [format "%-12s %-6s %5d  untimed in this mode: %d pins" $group $direction $count $untimed_count]
    note "$label: $group, $count $direction pins, none timed in this mode"
    continue
  }
  set margin_max [expr {$budget_max - [lindex $worst_max 0]}]
  set margin_min [expr {[lindex $worst_min 0] - $budget_min}]
  out [format "%-12s %-6s %5d %8.1f %8.1f %+8.1f  %8.1f %8.1f %+8.1f  %s, %s%s" $group $direction $count \
    [lindex $worst_max 0] $budget_max $margin_max [lindex $worst_min 0] $budget_min $margin_min \
    [lindex $worst_max 1] [lindex $worst_min 1] [expr {$untimed_count ? ", $untimed_count pins untimed" : ""}]]
  note [format "%s: %s %s max %.1f against %.1f, min %.1f against %.1f" $label $group $direction \
    [lindex $worst_max 0] $budget_max [lindex $worst_min 0] $budget_min]
}
close $summary
finish
