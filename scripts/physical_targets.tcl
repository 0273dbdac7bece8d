# Physical targets of the assembled block: openroad -exit scripts/physical_targets.tcl
# PHYSICAL_SLICE_DB and PHYSICAL_TOP_DB name the two levels' databases, and
# PHYSICAL_EDIT, if set, a Tcl file applied to them first.
# The outline and the floorplan targets are judged by check_floorplan.tcl.

set passes 0
set failures 0
proc judge {ok text} {
  if {$ok} {
    incr ::passes
    puts "physical_targets: ok   $text"
  } else {
    incr ::failures
    puts "physical_targets: FAIL $text"
  }
}
proc note {text} {
  puts "physical_targets: note $text"
}
proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

set databases {}
foreach {level variable} {slice PHYSICAL_SLICE_DB top PHYSICAL_TOP_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    judge 0 "the $level database [expr {[info exists ::env($variable)] ? $::env($variable) : "($variable unset)"}] is missing"
    finish
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env($variable)
  dict set databases $level $database
}
set slice_block [[[dict get $databases slice] getChip] getBlock]
set top_block [[[dict get $databases top] getChip] getBlock]
if {[$slice_block getName] ne "src_slice" || [$top_block getName] ne "src_top"} {
  judge 0 "the databases hold [$slice_block getName] and [$top_block getName], not src_slice and src_top"
  finish
}
if {[info exists ::env(PHYSICAL_EDIT)] && $::env(PHYSICAL_EDIT) ne ""} {
  source $::env(PHYSICAL_EDIT)
}

# Cell figures of one level. Standard cells are the CORE masters, so taps,
# fill and macros stay out. Hold buffers are the cells that repair_timing
# -hold names hold<N>.
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt 0 srams 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures [expr {$name eq "src_slice" ? "slices" : "srams"}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr figures slvt
    }
  }
  return $figures
}
set slice [cell_figures $slice_block]
set top [cell_figures $top_block]
set copies [dict get $top slices]
judge [expr {$copies == 8}] "$copies slice placements in the top, 8 planned"
foreach figure {cells area hold_cells hold_area slvt srams} {
  dict set block $figure [expr {$copies * [dict get $slice $figure] + [dict get $top $figure]}]
}

# hold buffers and SLVT, over the block
set hold_share [expr {100.0 * [dict get $block hold_area] / [dict get $block area]}]
judge [expr {$hold_share <= 10.0}] [format "hold buffers %.1f um2 of %.1f um2 cell area, %.2f%%, limit 10%% (slice %.2f%%, top %.2f%%)" \
  [dict get $block hold_area] [dict get $block area] $hold_share \
  [expr {100.0 * [dict get $slice hold_area] / [dict get $slice area]}] [expr {100.0 * [dict get $top hold_area] / [dict get $top area]}]]
set slvt_share [expr {100.0 * [dict get $block slvt] / [dict get $block cells]}]
judge [expr {$slvt_share <= 35.0}] [format "SLVT %d of %d cells, %.1f%%, limit 35%% (slice %.1f%%, top %.1f%%)" \
  [dict get $block slvt] [dict get $block cells] $slvt_share \
  [expr {100.0 * [dict get $slice slvt] / [dict get $slice cells]}] [expr {100.0 * [dict get $top slvt] / [dict get $top cells]}]]

# size, reported only
note [format "%d placed cells with the clock trees and hold buffers (8 x %d + %d), about 175,000 planned" [dict get $block cells] [dict get $slice cells] [dict get $top cells]]
note "[dict get $block srams] SRAMs (8 x [dict get $slice srams]), 64 in the estimate for four passes; five passes are accepted, at one store macro each"

# channels between the slices: the gap to the next slice in each row, and
# the middle channel between the rows
set rows {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "src_slice"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
set dbu [$top_block getDbUnitsPerMicron]
set channels {}
foreach y [dict keys $rows] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend channels [list "[lindex $left 4] to [lindex $right 4]" [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]]
  }
}
if {[dict size $rows] == 2} {
  lassign [lsort -integer [dict keys $rows]] south north
  set low [tcl::mathfunc::max {*}[lmap slice [dict get $rows $south] {lindex $slice 3}]]
  set high [tcl::mathfunc::min {*}[lmap slice [dict get $rows $north] {lindex $slice 2}]]
  lappend channels [list "middle" [expr {double($high - $low) / $dbu}]]
} else {
  judge 0 "the slices stand in [dict size $rows] rows, 2 planned"
}
foreach channel $channels {
  lassign $channel name width
  judge [expr {$width > 0 && $width <= 12.0}] [format "channel %s %.2f um wide, at most 12 um" $name $width]
}

# Neighbor erasure path. In the top, each neighbor net runs from one slice's
# pin to the next one's through buffers, inverters and at most one OR gate.
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
proc is_register {master} {
  return [regexp {^(SDF|DFF)} $master]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# every path from a net forward to slice pins: {{pin or gate list} ...}
proc top_paths {net gates} {
  set found {}
  if {[llength $gates] > 8} {
    return [list [list "too deep" $gates]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "src_slice"} {
      lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $gates]
    } elseif {[output_net $inst] ne "NULL"} {
      lappend found {*}[top_paths [output_net $inst] [concat $gates [list $master]]]
    }
  }
  return $found
}

set hops {}
for {set index 0} {$index < 7} {incr index} {
  set next [expr {$index + 1}]
  foreach bit {0 1} {
    lappend hops [list u_slice$index "nb_hi_out\[$bit\]" u_slice$next "nb_lo_in\[$bit\]"]
    lappend hops [list u_slice$next "nb_lo_out\[$bit\]" u_slice$index "nb_hi_in\[$bit\]"]
  }
}
set bad {}
set most 0
foreach hop $hops {
  lassign $hop source source_pin sink sink_pin
  set iterm [[$top_block findInst $source] findITerm $source_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend bad "$source/$source_pin unconnected"
    continue
  }
  set paths [top_paths [$iterm getNet] {}]
  set reached 0
  foreach path $paths {
    lassign $path end gates
    set logic [lmap gate $gates {expr {[is_buffer $gate] ? [continue] : $gate}}]
    set ors [lsearch -all -inline -regexp $logic {^OR}]
    if {$end eq "$sink/$sink_pin" && [llength $logic] == [llength $ors] && [llength $ors] <= 1} {
      set reached 1
      set most [expr {max($most, [llength $gates])}]
    } elseif {$end ne "too deep" && ![string match "$sink/*" $end]} {
      lappend bad "$source/$source_pin also reaches $end"
    } elseif {$end eq "$sink/$sink_pin"} {
      lappend bad "$source/$source_pin to $sink/$sink_pin through $gates"
    }
  }
  if {!$reached} {
    lappend bad "$source/$source_pin does not reach $sink/$sink_pin"
  }
}
set bad [lsort -unique $bad]
judge [expr {![llength $bad]}] "[llength $hops] neighbor nets in the top through buffers and at most one OR gate (the longest through $most cells)[expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]"

# In the slice, each nb_*_out pin is driven by a register through buffers
# only, and each nb_*_in pin reaches registers through buffers and the one
# gate of their synchronous reset at most.
set bad {}
foreach name {nb_lo_out[0] nb_lo_out[1] nb_hi_out[0] nb_hi_out[1]} {
  set net [[$slice_block findBTerm $name] getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend bad "$name has no driver"
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[is_register $master]} {
      break
    }
    if {![is_buffer $master] || [llength $chain] > 8} {
      lappend bad "$name driven through $master"
      break
    }
    lappend chain $master
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}
proc slice_loads {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      lappend found [list $master [[$iterm getMTerm] getName] $gates]
    } elseif {[llength $gates] < 8 && [output_net $inst] ne "NULL"} {
      lappend found {*}[slice_loads [output_net $inst] [concat $gates [list $master]]]
    } else {
      lappend found [list $master "" $gates]
    }
  }
  return $found
}
foreach name {nb_lo_in[0] nb_lo_in[1] nb_hi_in[0] nb_hi_in[1]} {
  set loads [slice_loads [[$slice_block findBTerm $name] getNet] {}]
  if {![llength $loads]} {
    lappend bad "$name has no load"
  }
  foreach load $loads {
    lassign $load master pin gates
    set logic [lmap gate $gates {expr {[is_buffer $gate] ? [continue] : $gate}}]
    if {![is_register $master] || $pin ne "D" || [llength $logic] > 1} {
      lappend bad "$name reaches $master/$pin through $gates"
    }
  }
}
judge [expr {![llength $bad]}] "slice neighbor pins: outputs from registers, inputs into registers with one gate at most[expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]"

# buffers and inverters without a load, in the top and in the slice
foreach {level level_block} [list top $top_block slice $slice_block] {
  set checked 0
  set unloaded {}
  foreach inst [$level_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_buffer $master]} {
      continue
    }
    incr checked
    set net [output_net $inst]
    if {$net eq "NULL" || (![llength [$net getBTerms]] && [lsearch [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] < 0)} {
      lappend unloaded "[$inst getName] ($master)"
    }
  }
  judge [expr {$checked > 0 && ![llength $unloaded]}] "buffers and inverters of the $level drive a load, $checked checked[expr {[llength $unloaded] ? ", [llength $unloaded] without: [join [lrange $unloaded 0 3] ", "]" : ""}]"
}
finish
