# Flat timing of the assembled block in one corner and one mode: sta -exit scripts/flat_timing.tcl
# FLAT_CORNER (SS or FF), FLAT_MODE (func or shift), FLAT_SLICE_NETLIST,
# FLAT_TOP_NETLIST, FLAT_SLICE_SPEF, FLAT_TOP_SPEF, FLAT_BUDGET (the slice's
# clock budget of this corner), FLAT_REPORT (paths, written beside), KIT.

set passes 0
set failures 0
proc judge {ok text} {
  if {$ok} {
    incr ::passes
    puts "flat_timing: ok   $text"
  } else {
    incr ::failures
    puts "flat_timing: FAIL $text"
  }
}
proc note {text} {
  puts "flat_timing: note $text"
}
proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    judge 0 "$name is not set"
    finish
  }
  return $::env($name)
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set label "$mode $corner"
set slice_netlist [need FLAT_SLICE_NETLIST]
set top_netlist [need FLAT_TOP_NETLIST]
foreach path [list $slice_netlist $top_netlist] {
  if {![file exists $path]} {
    judge 0 "$label: $path is missing"
    finish
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [lsort [glob -nocomplain [need KIT]/lib/asap7sc7p5t_*_$corner.lib]]
if {[llength $libraries] != 15} {
  judge 0 "$label: [llength $libraries] cell libraries of $corner in $::env(KIT)/lib, 15 expected"
  finish
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# both levels, linked
read_verilog $slice_netlist
read_verilog $top_netlist
link_design src_top
set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
judge [expr {[llength $slices] == 8}] "$label: [llength $slices] slices linked from $slice_netlist"

# parasitics, the slice's once for each placement
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set missing [lmap path [list $slice_spef $top_spef] {expr {[file exists $path] ? [continue] : $path}}]
judge [expr {![llength $missing]}] "$label: parasitics of both levels[expr {[llength $missing] ? ", missing $missing, so wires are left ideal" : ""}]"
if {[file exists $top_spef]} {
  read_spef $top_spef
}
if {[file exists $slice_spef]} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# Every driver inside must carry parasitics. A port without a wire of its
# own, such as a scan control that only reaches pins, may have none.
if {![llength $missing]} {
  set annotation [file rootname $::env(FLAT_REPORT)].annotation
  sta::redirect_file_begin $annotation
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set handle [open $annotation]
  set unannotated {}
  set kind ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      continue
    }
    set name [string trim $line]
    if {$name ne "" && ($kind eq "partially unannotated" || [string first / $name] >= 0)} {
      lappend unannotated $name
    }
  }
  close $handle
  judge [expr {$kind ne "" && ![llength $unannotated]}] "$label: every driver inside the block annotated[expr {[llength $unannotated] ? ", [llength $unannotated] not, such as [lrange $unannotated 0 2]" : ""}]"
}

# constraints of the mode, with the slice's macro derate, which the top's
# SDC has no reason to carry
set ::clock_tree_built 1
read_sdc constraints/src_top.$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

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
if {$mode ne "func"} {
  finish
}

# clock arrivals at every flop and SRAM clock pin, late and early
set sinks [get_pins -hierarchical {*/CLK */clk */wclk */rclk}]
set arrivals {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(SDF|DFF)} $master] && $master ni {fakeram_256x64 fakeregfile_64x64}} {
    continue
  }
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  if {$clock eq ""} {
    continue
  }
  dict lappend arrivals $clock [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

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
set budget_rows {}
set handle [open $budget]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(flops|stores|deskews) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$} $line -> group count low high mean]} {
    dict set budget_rows $group [list $low $high]
  } elseif {$line ne "" && ![string match "group *" $line]} {
    judge 0 "$label: unparsed line in $budget: $line"
  }
}
close $handle
if {[dict size $budget_rows] != 3} {
  judge 0 "$label: $budget holds [dict size $budget_rows] groups, 3 expected"
  finish
}
set clock_pins [dict get $arrivals clk]
foreach slice $slices {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction == output"]
  set origin_late [get_property $driver arrival_max_rise]
  set origin_early [get_property $driver arrival_min_rise]
  set groups {}
  foreach entry $clock_pins {
    lassign $entry name late early
    if {![string match $slice/* $name]} {
      continue
    }
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    set group [switch -glob $master {fakeram_256x64 {list stores} fakeregfile_64x64 {list deskews} default {list flops}}]
    dict lappend groups $group [list [expr {$late - $origin_late}] [expr {$early - $origin_early}]]
  }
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
