# src_top floorplan: outline, slice array, pins, keep-outs, taps and power grid
source flow/src_top/setup.tcl
source flow/lib/pins.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

# With m7_over_slices (setup), the slice's LEF is read without its M6
# obstruction, which the top puts back as obstructions of its own once the
# grid is built (M6 over the slices, below). The copy is a run-time file of
# the build.
proc lef_without_m6_obstruction {source target} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set skipping 0
  set removed 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex [string trim $line] 1] eq "M6"}]
    }
    if {$skipping} {
      if {$word eq "RECT"} {
        incr removed
      }
      continue
    }
    lappend out $line
  }
  if {!$removed} {
    error "floorplan: $source has no M6 obstruction to take out"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "floorplan: $removed M6 obstruction rectangles taken out of the slice's LEF"
  return $target
}
file mkdir $build_dir
foreach lef $kit_lefs {
  if {$m7_over_slices && $lef eq $slice_lef} {
    set lef [lef_without_m6_obstruction $lef $build_dir/src_slice_routing.lef]
  }
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use
source flow/lib/scan.tcl

read_sdc $sdc_func
top_layer_rc

# Until the slices' chains are stitched, their views have no arc to scan_out,
# so the top's scan_out[0] to [15] have no path yet. Every other endpoint must
# be constrained then.
if {[llength [get_timing_edges -from [get_pins u_slice0/clk] -to [get_pins {u_slice0/scan_out[0]}]]]} {
  check_constrained
} else {
  set clean [check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks -loops]
  set report [sta::with_output_to_variable check_setup -verbose -unconstrained_endpoints]
  set unconstrained [lsearch -all -inline -not -regexp [lrange [split [string trim $report] "\n"] 1 end] {^\s*scan_out\[([0-9]|1[0-5])\]$}]
  if {!$clean || [llength $unconstrained]} {
    error "check: check_setup found [llength $unconstrained] unconstrained endpoints, ports without delays, unclocked registers or loops"
  }
  puts "check: every endpoint is constrained but the slices' unstitched scan outputs"
}

# outline
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set slice_master [[ord::get_db] findMaster src_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set die_width [expr {ceil(($west_margin + 4 * $slice_width + 3 * $column_channel + $east_margin) / $slice_grid_x) * $slice_grid_x}]
set die_height [expr {ceil(($south_strip + 2 * $slice_height + $middle_channel + $north_strip) / $slice_grid_y) * $slice_grid_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# slices, found by master and numbered by their names
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "src_slice"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "floorplan: no slice number in [$inst getName]"
  }
  dict set slices $index [$inst getName]
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected slices 0 to 7, found [dict keys $slices]"
}

# The north row holds slices 0 to 3 from west to east in R0, the south row
# slices 7 to 4 in R180, so slices 3 and 4 meet at the east end and every
# pair of neighbors is adjacent. R180 turns a south slice's bus edge to the
# south strip and its neighbor pins to the other side.
set south_row_y [snap $south_strip $slice_grid_y]
set north_row_y [snap [expr {$south_strip + $slice_height + $middle_channel}] $slice_grid_y]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [snap [expr {$west_margin + $column * ($slice_width + $column_channel)}] $slice_grid_x]
}
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  place_macro -macro_name [dict get $slices $column] -location [list $x $north_row_y] -orientation R0
  place_macro -macro_name [dict get $slices [expr {7 - $column}]] -location [list $x $south_row_y] -orientation R180
}

# channels
# The column channels and the middle channel are kept for wires, the clock
# tree and repair buffers. Placement blockages were not enough: soft ones let
# global placement and legalization put 345 gates beside the slices' inner
# pins, and with hard ones the legalizer could not move the cells that global
# placement left in the middle channel. So every row is cut at the slices, and
# the pieces between them are named *_channel. They get taps and supply rails
# here, and the placement stage takes them away while it places the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($slice_halo * $dbu)}]
set array_x0 [expr {round(([lindex $column_x 0] - $slice_halo) * $dbu)}]
set array_x1 [expr {round(([lindex $column_x 3] + $slice_width + $slice_halo) * $dbu)}]
set array_y0 [expr {round(($south_row_y - $slice_halo) * $dbu)}]
set array_y1 [expr {round(($north_row_y + $slice_height + $slice_halo) * $dbu)}]
set slice_boxes {}
foreach name [dict values $slices] {
  lappend slice_boxes [[$block findInst $name] getBBox]
}
set cut 0
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $array_y0 || [$box yMin] >= $array_y1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set row_y1 [$box yMax]
  odb::dbRow_destroy $row

  # Spans of the row that the slices and their halos leave free, split at
  # the array's west and east ends.
  set blocked [list [list $array_x0 $array_x0] [list $array_x1 $array_x1]]
  foreach slice $slice_boxes {
    if {[$slice yMax] + $halo_dbu > $y && [$slice yMin] - $halo_dbu < $row_y1} {
      lappend blocked [list [expr {[$slice xMin] - $halo_dbu}] [expr {[$slice xMax] + $halo_dbu}]]
    }
  }
  set spans {}
  set from $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lappend spans [list $from [lindex $span 0]]
    set from [expr {max($from, [lindex $span 1])}]
  }
  lappend spans [list $from $x1]

  set piece 0
  foreach span $spans {
    lassign $span span_x0 span_x1
    set start [expr {$x0 + (($span_x0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($span_x1 - $start) / $site_width}]
    if {$sites <= 0} {
      continue
    }
    if {$start < $array_x0} {
      set piece_name ${name}_west
    } elseif {$start >= $array_x1} {
      set piece_name ${name}_east
    } else {
      set piece_name ${name}_channel$piece
      incr piece
      incr channel_rows
    }
    odb::dbRow_create $block $piece_name $site $start $y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts "floorplan: $cut rows cut at the slices, $channel_rows row pieces in the channels"

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# pins
# Detectors enter on the west edge and the decoder stream leaves on the east
# edge, tracks 0 to 15 on the north half and 16 to 31 on the south half, with
# track 0 at the top and track 31 at the bottom. The stream's control and the
# feedback link sit on the east edge beside the middle channel.
set middle_y [expr {($south_row_y + $slice_height + $north_row_y) / 2.0}]
set band [expr {$middle_channel / 2.0 + 6.0}]
set edge_end [expr {$die_height - 2.0}]
set detectors {}
set stream {}
for {set track 31} {$track >= 0} {incr track -1} {
  set detector_bits [list "det_valid\[$track\]"]
  set stream_bits {}
  for {set bit [expr {16 * $track + 15}]} {$bit >= 16 * $track} {incr bit -1} {
    lappend detector_bits "det_data\[$bit\]"
    lappend stream_bits "out_data\[$bit\]"
  }
  set half [expr {$track < 16 ? "north" : "south"}]
  dict lappend detectors $half {*}$detector_bits
  dict lappend stream $half {*}$stream_bits
}
place_edge_pins [dict get $detectors south] west 2.0 [expr {$middle_y - $band}] $pin_layer_horizontal
place_edge_pins [dict get $detectors north] west [expr {$middle_y + $band}] $edge_end $pin_layer_horizontal
place_edge_pins [dict get $stream south] east 2.0 [expr {$middle_y - $band}] $pin_layer_horizontal
place_edge_pins [dict get $stream north] east [expr {$middle_y + $band}] $edge_end $pin_layer_horizontal
place_edge_pins [port_names out_last out_valid out_ready fb_ready fb_valid fb_data*] east \
  [expr {$middle_y - $band + 1.0}] [expr {$middle_y + $band - 1.0}] $pin_layer_horizontal

# The clock enters at the middle of the south edge, under the central column
# channel where its trunk rises. The register port sits west of it and the
# scan controls and the top's own chains east of it, each beside its own logic
# in the south strip.
set south_middle [expr {$die_width / 2.0}]
place_edge_pins clk south [expr {$south_middle - 0.5}] [expr {$south_middle + 0.5}] $pin_layer_vertical
place_edge_pins [port_names rst_n reg_rst_n reg_clk reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*] south \
  [expr {$south_middle - 80.0}] [expr {$south_middle - 2.0}] $pin_layer_vertical
set top_chains [list [expr {2 * [dict size $slices]}] [expr {2 * [dict size $slices] + 1}]]
set top_scan_pins [port_names scan_en scan_mode]
foreach chain $top_chains {
  lappend top_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $top_scan_pins south [expr {$south_middle + 2.0}] [expr {$south_middle + 12.0}] $pin_layer_vertical

# A slice's chains leave its inner edge into the middle channel and can only
# reach the south edge down a column channel or a margin. Their pins sit on
# the south edge under the vertical channel nearest to the slice's scan pins,
# which took the longest chain wire from about 420 um to under 300 um. The
# central channel's pins sit east of the top's own.
set vertical_x [list [expr {$west_margin / 2.0}]]
foreach column {0 1 2} {
  lappend vertical_x [expr {[lindex $column_x $column] + $slice_width + $column_channel / 2.0}]
}
lappend vertical_x [expr {$die_width - $east_margin / 2.0}]
set by_channel {}
dict for {index name} $slices {
  set inst [$block findInst $name]
  set pins_x {}
  foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    set box [[$inst findITerm $pin] getBBox]
    lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set mean [tcl::mathop::/ [tcl::mathop::+ {*}$pins_x] 4.0]
  set nearest 0
  foreach x $vertical_x channel [lsearch -all $vertical_x *] {
    if {abs($x - $mean) < abs([lindex $vertical_x $nearest] - $mean)} {
      set nearest $channel
    }
  }
  foreach chain [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    dict lappend by_channel $nearest "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set pin_pitch 1.5
dict for {channel names} $by_channel {
  set x [lindex $vertical_x $channel]
  set span [expr {[llength $names] * $pin_pitch}]
  if {$channel == 2} {
    set from [expr {$south_middle + 14.0}]
  } else {
    set from [expr {min(max($x - $span / 2.0, 2.0), $die_width - 2.0 - $span)}]
  }
  place_edge_pins $names south $from [expr {$from + $span}] $pin_layer_vertical
  puts "floorplan: [llength $names] slice scan pins under the vertical channel at x [format %.1f $x] um"
}

# power grid
source flow/src_top/power.tcl

# M6 over the slices
# Where a block's LEF obstructs M6 over its whole area, the global router
# also leaves M7 above it unused, though the slice routes only up to M6. On
# top-19's clock tree database no global route crossed a slice on any layer,
# and long vertical nets went round through the column channels on M3 (one
# ran 117 um there, at 36 ohm/um, and reached 0.56 ns of slew). With the
# LEF's M6 obstruction moved into the top, 189 M7 guides crossed the slices
# and none on M6 (global route trial on the same database). So with
# m7_over_slices, M6 is obstructed here over each slice, around the slice's
# M6 supply pins, on which the grid's M6 to M7 vias stand.
set m6 [[ord::get_db_tech] findLayer M6]
set obstructions 0
foreach inst [expr {$m7_over_slices ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master getName] ne "src_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set orient [$inst getOrient]
  if {$orient ni {R0 R180}} {
    error "floorplan: [$inst getName] in $orient, only R0 and R180 are handled"
  }
  # the M6 pin shapes in the top's coordinates
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {$orient eq "R0"} {
          lappend pins [list [expr {$x0 + [$shape xMin]}] [expr {$y0 + [$shape yMin]}] \
            [expr {$x0 + [$shape xMax]}] [expr {$y0 + [$shape yMax]}]]
        } else {
          lappend pins [list [expr {$x1 - [$shape xMax]}] [expr {$y1 - [$shape yMax]}] \
            [expr {$x1 - [$shape xMin]}] [expr {$y1 - [$shape yMin]}]]
        }
      }
    }
  }
  # bands between the pins' edges, each obstructed where no pin covers it
  set cuts [list $y0 $y1]
  foreach pin $pins {
    lappend cuts [lindex $pin 1] [lindex $pin 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set covered 0
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans {}
    foreach pin $pins {
      if {[lindex $pin 1] <= $low && [lindex $pin 3] >= $high} {
        lappend spans [list [lindex $pin 0] [lindex $pin 2]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} {
        odb::dbObstruction_create $block $m6 $x $low [lindex $span 0] $high
        incr obstructions
        incr covered [expr {([lindex $span 0] - $x) * ($high - $low)}]
      }
      set start [expr {max($x, [lindex $span 0])}]
      incr covered [expr {max(0, [lindex $span 1] - $start) * ($high - $low)}]
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $x1} {
      odb::dbObstruction_create $block $m6 $x $low $x1 $high
      incr obstructions
      incr covered [expr {($x1 - $x) * ($high - $low)}]
    }
  }
  if {$covered != ($x1 - $x0) * ($y1 - $y0)} {
    error "floorplan: M6 over [$inst getName] not fully covered by obstructions and pins"
  }
}
if {$m7_over_slices} {
  puts "floorplan: M6 obstructed over the slices in $obstructions rectangles, around their M6 supply pins"
}

# reports
# Supplies are checked once, after placement, since check_power_grid takes
# minutes on the top's grid. check_macros is not used: it wants rows in front
# of the pin edge it finds, and the slices' side pins face the rowless channels.
report_stage floorplan
write_db $build_dir/floorplan.odb
