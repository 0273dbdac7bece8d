# src_top power grid, derived in the top floorplan document, section Power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
# Bump columns stand a third of the slice column pitch apart, one of them over
# each slice's middle, where sign-off draws the slice's current. Rows are a
# sixth of the die height apart, and the two nets alternate like a chessboard.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "src_slice"} {
    set box [$inst getBBox]
    lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set slice_middles [lsort -real $slice_middles]
set second_column ""
foreach middle $slice_middles {
  if {$middle > [lindex $slice_middles 0] + 10.0} {
    set second_column $middle
    break
  }
}
if {$second_column eq ""} {
  error "power: no second slice column"
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch_x [expr {($second_column - [lindex $slice_middles 0]) / 3.0}]
set bump_pitch_y [expr {$die_height / 6.0}]
set bump_x0 [expr {fmod([lindex $slice_middles 0], $bump_pitch_x)}]
set bump_size 16.0

# core grid
# M5 and M6 straps follow the slice's own grid, so that no rail end is more
# than 1.35 um from an M5 strap. M8 lies every 2.7 um a net, each net's
# straps midway between its M6 strap rows in the north and south slices.
# M9 has ten pairs a bump column. Offsets count from the core's corner,
# 1.08 um in from the die, to the middle of the first strap, which is VSS.
set core_margin 1.08
set m9_pitch [expr {$bump_pitch_x / 10.0}]
set m9_offset [expr {fmod($bump_x0 - 1.175 - $core_margin + 10 * $m9_pitch, $m9_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 0.282
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.75 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias above M5 need wider cut pitches than pdngen's default arrays, which
# break the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# Sign-off joins a slice's current to the middles of its M6 straps, so each
# slice gets four M7 straps around its middle, 0.48 and 1.44 um from it, and
# the same group every 21.6 um along it.
set slice_width [expr {[[[ord::get_db] findMaster src_slice] getWidth] / double($dbu)}]
set slice_middle_local [expr {$slice_width / 2.0}]
define_pdn_grid -name slices -macro -cells src_slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
foreach {net shift} {VSS -1.44 VDD -0.48 VSS 0.48 VDD 1.44} {
  set offset [expr {fmod($slice_middle_local + $shift + 64.8, 21.6)}]
  add_pdn_stripe -grid slices -layer M7 -nets $net -width 0.544 -pitch 21.6 -offset $offset
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# rail vias
# In the middle channel's band the west, channel and east row pieces abut,
# and pdngen keeps only the channel piece's M1 to M2 via there. The margin
# pieces' M1 rails were then fed along M1 from the channel, which gave top-17
# its worst drop (72.7 mV at the east edge). Each rail left without one gets
# the longest of pdngen's own rail vias that ends 0.5 um short of its ends,
# clear of the neighbor piece's via.
set rail_vias {}
foreach via [$block getVias] {
  if {[regexp {^via1_2_(\d+)_18_} [$via getName] -> length]} {
    lappend rail_vias [list $length $via]
  }
}
set rail_vias [lsort -integer -decreasing -index 0 $rail_vias]
set m1 [[ord::get_db_tech] findLayer M1]
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set joined {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via1_2_* [$via getName]]} {
          dict lappend joined [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      } elseif {[$box getTechLayer] eq $m1 && [$box getDY] < 50} {
        lappend rails [list $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail wire x0 y0 x1 y1
    set found 0
    set middle [expr {($y0 + $y1) / 2}]
    if {[dict exists $joined $middle]} {
      foreach span [dict get $joined $middle] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      continue
    }
    set chosen ""
    foreach candidate $rail_vias {
      if {[lindex $candidate 0] <= $x1 - $x0 - $dbu} {
        set chosen [lindex $candidate 1]
        break
      }
    }
    if {$chosen eq ""} {
      error "power: no rail via fits the $net_name rail at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
    }
    odb::dbSBox_create $wire $chosen [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] FOLLOWPIN
    incr added
  }
}
puts "power: $added rail vias added where pdngen left a row piece without one"

# bump pins
# Each bump is a 16 um square. Its pin is the part of its own net's M9 straps
# under it, and sign-off feeds each net over these shapes.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_size / 2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set pin_count $net_name 0
  for {set column 0} {[set x [expr {$bump_x0 + $column * $bump_pitch_x}]] < $die_width} {incr column} {
    for {set row 0} {$row < 6} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      set y [expr {($row + 0.5) * $bump_pitch_y}]
      set x0 [expr {round($x * $dbu) - $half}]
      set x1 [expr {round($x * $dbu) + $half}]
      set y0 [expr {round($y * $dbu) - $half}]
      set y1 [expr {round($y * $dbu) + $half}]
      if {$x0 < 0 || $x1 > [$die xMax]} {
        continue
      }
      set pin ""
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
          continue
        }
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $port]
        }
        odb::dbBox_create $pin $m9 [expr {max($sx0, $x0)}] [expr {max($sy0, $y0)}] \
          [expr {min($sx1, $x1)}] [expr {min($sy1, $y1)}]
      }
      if {$pin eq ""} {
        error "power: no $net_name M9 strap under the bump at ([format %.3f $x], [format %.3f $y])"
      }
      $pin setPlacementStatus FIRM
      dict incr pin_count $net_name
    }
  }
}
puts "power: bumps at [format %.3f $bump_pitch_x] x [format %.3f $bump_pitch_y] um, [dict get $pin_count VDD] VDD and [dict get $pin_count VSS] VSS"
