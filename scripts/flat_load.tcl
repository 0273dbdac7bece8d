# Flat view of the assembled block, sourced by flat_timing.tcl and flat_reports.tcl
# The caller sets check_name, the prefix of every judged line.

set passes 0
set failures 0
proc judge {ok text} {
  if {$ok} {
    incr ::passes
    puts "$::check_name: ok   $text"
  } else {
    incr ::failures
    puts "$::check_name: FAIL $text"
  }
}
proc note {text} {
  puts "$::check_name: note $text"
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
# The slices by their cell, since other cells may carry a slice's name
# (the tie cells beside its pins are named after it).
set slices [lsort [lmap cell [get_cells u_slice*] {
  expr {[get_property $cell ref_name] eq "src_slice" ? [get_full_name $cell] : [continue]}
}]]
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
  # A driver whose net has no load has no wire to annotate and times
  # nothing; it is named, not failed.
  set loadless {}
  set unannotated [lmap name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      lappend loadless $name
      continue
    }
    set name
  }]
  if {[llength $loadless]} {
    note "$label: [llength $loadless] drivers without a load, so without parasitics: [lrange $loadless 0 4]"
  }
  judge [expr {$kind ne "" && ![llength $unannotated]}] "$label: every driver inside the block annotated[expr {[llength $unannotated] ? ", [llength $unannotated] not, such as [lrange $unannotated 0 2]" : ""}]"
}

# constraints of the mode, with the slice's macro derate, which the top's
# SDC has no reason to carry
set ::clock_tree_built 1
read_sdc constraints/src_top.$mode.sdc
set_propagated_clock [all_clocks]
# Shift holds scan_en at 1, and OpenSTA passes no clock edge through a clock
# gate whose SE pin is held at 1, which left every gated register and 40 of
# the SRAM clock pins unclocked in this mode. So scan_en stays free here: the
# gated registers are clocked, and both their scan and functional paths are
# timed at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {[info exists ::env(FLAT_EDIT)]} {
  source $::env(FLAT_EDIT)
}
if {$mode eq "func"} {
  set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# Flop and SRAM clock pins that no clock edge reaches. Behind a stopped gate
# the pin still lists its clock, but its arrival is -INF.
proc unclocked_sinks {} {
  set names {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF)} $master] && $master ni {fakeram_256x64 fakeregfile_64x64}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# Clock arrivals at every flop and SRAM clock pin, late and early:
# {clock {{pin late early} ...}}
proc clock_sink_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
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
  return $arrivals
}

# The slice's clock budget file: {group {low high}}, or an error text
proc read_clock_budget {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(flops|stores|deskews) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$} $line -> group count low high mean]} {
      dict set rows $group [list $low $high]
    } elseif {$line ne "" && ![string match "group *" $line]} {
      judge 0 "$::label: unparsed line in $path: $line"
    }
  }
  close $handle
  return $rows
}

# Insertion inside one slice, from the top's buffer that drives its clock
# pin to each group of clock pins: {group {{late early} ...}}
proc slice_insertion {slice clock_pins} {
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
  return $groups
}
