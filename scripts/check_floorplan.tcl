# Floorplan and scan targets on a placed database: openroad -exit scripts/check_floorplan.tcl
# CHECK_DB names the database and CHECK_DESIGN its design (src_slice or src_top).
# CHECK_EDIT, if set, is a Tcl file applied to the database first.

set db_path $::env(CHECK_DB)
set design $::env(CHECK_DESIGN)
read_db $db_path
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passes 0
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc judge {ok text} {
  if {$ok} {
    incr ::passes
    puts "check_floorplan: ok   $text"
  } else {
    lappend ::failures $text
    puts "check_floorplan: FAIL $text"
  }
}

# The flow's settings for the design, read from its setup file
proc setting {name} {
  set handle [open flow/$::design/setup.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "check_floorplan: flow/$::design/setup.tcl sets no $name"
  }
  return $value
}

# targets by level
switch $design {
  src_slice {
    set top_layer M6
    set supply_layer M6
    set chains 2
    set start_utilization {50.0 58.0}
    set halo [setting macro_halo]
  }
  src_top {
    set top_layer M7
    set supply_layer M9
    set chains 2
    set start_utilization {50.0 80.0}
    set halo [setting slice_halo]
  }
  default {
    error "check_floorplan: no targets for $design"
  }
}

# utilization at the start, as the floorplan stage counted it beside the
# database (cells, taps and macros over the core), and as placed
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set metrics [file join [file dirname $db_path] floorplan.metrics]
if {[file exists $metrics]} {
  set handle [open $metrics]
  set start [dict get [read $handle] utilization_pct]
  close $handle
} else {
  set start [utilization]
}
lassign $start_utilization low high
judge [expr {$start >= $low && $start <= $high}] [format "start utilization %.1f%% within %.0f to %.0f%%" $start $low $high]
puts [format "check_floorplan: note utilization %.1f%% as placed" [utilization]]

# outline: the top is about 2:1, wide
if {$design eq "src_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "outline %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
}

# keep-outs: no standard cell within a halo of a macro
set intruders {}
set step [ord::microns_to_dbu $halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $step + 1}]
  set y0 [expr {[$box yMin] - $step + 1}]
  set x1 [expr {[$box xMax] + $step - 1}]
  set y1 [expr {[$box yMax] + $step - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
judge [expr {![llength $intruders]}] "no cell inside a macro halo of $halo um[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"

# channels of the top hold only buffers and inverters
if {$design eq "src_top"} {
  set array_x0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set logic {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|TAPCELL|FILLER|DECAP|HB)} $master]} {
      continue
    }
    set cell [$inst getBBox]
    set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$cx > $array_x0 && $cx < $array_x1 && $cy > $array_y0 && $cy < $array_y1} {
      lappend logic "[$inst getName] ($master)"
    }
  }
  judge [expr {![llength $logic]}] "channels hold only buffers[expr {[llength $logic] ? ": [llength $logic] other cells, such as [lrange $logic 0 2]" : ""}]"
}

# pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc expected_edge {name} {
  if {$::design eq "src_slice"} {
    switch -regexp $name {
      {^(det_|out_)} { return north }
      {^nb_lo_} { return west }
      {^nb_hi_} { return east }
      default { return south }
    }
  }
  switch -regexp $name {
    {^det_} { return west }
    {^(out_|fb_)} { return east }
    default { return south }
  }
}
# track t of the top sits on the north half for t < 16, else on the south half
proc expected_half {name} {
  if {[regexp {^det_valid\[(\d+)\]$} $name -> track] || [regexp {^(?:det|out)_data\[(\d+)\]$} $name -> bit]} {
    if {![info exists track]} {
      set track [expr {$bit / 16}]
    }
    return [expr {$track < 16 ? "north" : "south"}]
  }
  return ""
}
set misplaced {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of $bterm]
  if {$edge ne [expected_edge $name]} {
    lappend misplaced "$name on $edge"
    continue
  }
  if {$design eq "src_top" && [set half [expected_half $name]] ne ""} {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($half eq "north") != ($y > $middle)} {
      lappend misplaced "$name off the $half half"
    }
  }
}
judge [expr {![llength $misplaced]}] "every pin on its edge[expr {[llength $misplaced] ? ": [llength $misplaced] not, such as [lrange $misplaced 0 3]" : ""}]"

# macro orientation
set wrong {}
if {$design eq "src_top"} {
  # north row 0 to 3 west to east in R0, south row 7 to 4 west to east in R180
  set rows {}
  foreach macro $macros {
    if {![regexp {(\d+)\D*$} [$macro getName] -> index]} {
      lappend wrong "[$macro getName] has no number"
      continue
    }
    set box [$macro getBBox]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
    set want [expr {$index < 4 ? "R0" : "R180"}]
    if {[$macro getOrient] ne $want || $north != ($index < 4)} {
      lappend wrong "[$macro getName] [$macro getOrient] in the [expr {$north ? "north" : "south"}] row"
    }
    dict lappend rows [expr {$north ? "north" : "south"}] [list [$box xMin] $index]
  }
  set north_order [lmap pair [lsort -integer -index 0 [dict get $rows north]] {lindex $pair 1}]
  set south_order [lmap pair [lsort -integer -index 0 [dict get $rows south]] {lindex $pair 1}]
  if {$north_order ne {0 1 2 3} || $south_order ne {7 6 5 4}} {
    lappend wrong "rows west to east are $north_order and $south_order"
  }
  judge [expr {[llength $macros] == 8 && ![llength $wrong]}] "[llength $macros] slices in their rows and orientations[expr {[llength $wrong] ? ": $wrong" : ""}]"
} else {
  # Stores face the datapath from the side edges. Deskew buffers stand in
  # back-to-back pairs, pins facing out.
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set deskews {}
  foreach macro $macros {
    set box [$macro getBBox]
    switch [[$macro getMaster] getName] {
      fakeram_256x64 {
        set side_edge [expr {[$box xMax] <= $centre ? "MY" : "R0"}]
        if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin] && [$macro getOrient] ne $side_edge} {
          lappend wrong "[$macro getName] [$macro getOrient]"
        }
      }
      fakeregfile_64x64 {
        lappend deskews [list [$box xMin] [$box xMax] [$macro getOrient] [$macro getName]]
      }
    }
  }
  set deskews [lsort -integer -index 0 $deskews]
  foreach {left right} $deskews {
    if {[lindex $left 2] ne "R0" || [lindex $right 2] ne "MY" || [lindex $left 1] != [lindex $right 0]} {
      lappend wrong "deskew pair [lindex $left 3] [lindex $right 3]"
    }
  }
  judge [expr {[llength $deskews] == 4 && ![llength $wrong]}] "[llength $macros] macros face the datapath[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

# scan: ports, then chains once they are stitched
set scan_in [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]
set scan_out [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]
set planned_ports [expr {$design eq "src_top" ? 18 : 2}]
judge [expr {[llength $scan_in] == $planned_ports && [llength $scan_out] == $planned_ports}] \
  "[llength $scan_in] scan inputs and [llength $scan_out] outputs, $planned_ports planned"
set heads 0
foreach name $scan_in {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # a port buffer may stand between the pin and the chain
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr heads
      break
    }
  }
}
if {$heads == 0} {
  puts "check_floorplan: note chains are not stitched yet, so only the scan ports are judged"
} else {
  judge [expr {$heads == $chains}] "$heads own chains start at scan inputs, $chains planned"
}

# routing layers
set max_layer [setting max_layer]
judge [expr {$max_layer eq $top_layer}] "the flow routes signals up to $max_layer, $top_layer planned"
set routing_top [$block getMaxRoutingLayer]
if {$routing_top > 0} {
  set name [[[ord::get_db_tech] findRoutingLayer $routing_top] getName]
  judge [expr {$name eq $top_layer}] "the database routes signals up to $name"
}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        lappend supply_pins [$layer getName]
      } elseif {[$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge [expr {![llength $high]}] "signal pins at or below $top_layer[expr {[llength $high] ? ": $high" : ""}]"
set supply_pins [lsort -unique $supply_pins]
judge [expr {$supply_pins eq $supply_layer}] "supply pins on $supply_pins, $supply_layer planned"

puts "check_floorplan: $design, $passes passed, [llength $failures] failed"
if {[llength $failures]} {
  error "check_floorplan: $design misses [llength $failures] targets"
}
