# src_slice floorplan: outline, macros, pins, taps and power grid
source flow/src_slice/setup.tcl
source flow/lib/pins.tcl
source flow/lib/check.tcl
source flow/lib/report.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use
source flow/lib/scan.tcl

read_sdc $sdc_func
source $rc_script
check_constrained

# outline
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros, found by master and taken in name order
set stores {}
set deskews {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend stores [$inst getName] }
    fakeregfile_64x64 { lappend deskews [$inst getName] }
  }
}
set stores [lsort -dictionary $stores]
set deskews [lsort -dictionary $deskews]
if {[llength $stores] < 3 || [llength $stores] > 5 || [llength $deskews] != 4} {
  error "floorplan: expected four deskew and three to five store macros, found [llength $deskews] and [llength $stores]"
}

# Every macro pin is on the left edge of the kit's LEF, so an unmirrored
# macro faces west. The west stores and the west half of each deskew pair are
# mirrored (MY) to face the datapath between them.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}
set store_width 16.72
set store_height 42.0
set deskew_width 8.36
set deskew_height 28.0
set upper_store_y [snap [expr {$core_y1 - $store_height}] 0.048]
set lower_store_y [snap [expr {$upper_store_y - $macro_halo - $store_height}] 0.048]
set east_store_x [expr {$core_x1 - $store_width}]

# store places, one a pass
# Passes 0 to 3 stand at the side edges, west first. With three passes the
# east lower place stays free. A fifth store stands upright at the inner edge
# in R0, pins west, centred under the clock pin. Turned to lie along the edge
# (R270), its pin rd_out[0] had no access for the router (DRT-0073), because
# a V4 via on it is 0.037 um from the macro's corner, where M4 wants 0.04.
set inner_store_x [snap [expr {($die_width - $store_width) / 2}] 0.054]
set inner_store_y [expr {ceil($core_margin_y / 0.048 - 1e-9) * 0.048}]
set store_places [list \
  [list $core_margin_x $upper_store_y MY] \
  [list $core_margin_x $lower_store_y MY] \
  [list $east_store_x $upper_store_y R0] \
  [list $east_store_x $lower_store_y R0] \
  [list $inner_store_x $inner_store_y R0]]
foreach store $stores place [lrange $store_places 0 [expr {[llength $stores] - 1}]] {
  lassign $place x y orientation
  place_macro -macro_name $store -location [list $x $y] -orientation $orientation
}

# Deskew pairs stand back to back below the bus band, with equal channels
# between them and the stores.
set middle_left [expr {$core_margin_x + $store_width}]
set middle_width [expr {$east_store_x - $middle_left}]
set channel [expr {($middle_width - 4 * $deskew_width) / 3}]
set deskew_y [snap [expr {$core_y1 - $deskew_top_gap - $deskew_height}] 0.048]
foreach pair {0 1} {
  set pair_x [snap [expr {$middle_left + $channel * ($pair + 1) + 2 * $deskew_width * $pair}] 0.054]
  place_macro -macro_name [lindex $deskews [expr {2 * $pair}]] -location [list $pair_x $deskew_y] -orientation R0
  place_macro -macro_name [lindex $deskews [expr {2 * $pair + 1}]] \
    -location [list [expr {$pair_x + $deskew_width}] $deskew_y] -orientation MY
}

# rows, with halos around the macros, and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep-outs in front of every macro's pins hold back the placer, so that the
# hold buffers of the next stage (about five an input) find room there. They
# are soft: legalization and repair may still use them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {round($pin_keepout * $dbu)}]
  switch [$inst getOrient] {
    MY {
      set x0 [expr {[$box xMax] + $halo}]
      set keepout [list $x0 [$box yMin] [expr {$x0 + $depth}] [$box yMax]]
    }
    R0 {
      set x1 [expr {[$box xMin] - $halo}]
      set keepout [list [expr {$x1 - $depth}] [$box yMin] $x1 [$box yMax]]
    }
    default {
      error "floorplan: no pin keep-out for [$inst getName] in [$inst getOrient]"
    }
  }
  [odb::dbBlockage_create $block {*}$keepout] setSoft
}

# pins
# Bus pins are on the outer edge (north), over the datapath between the
# stores, and each track's input and output bits sit together. Control, clock
# and scan pins are on the inner edge (south), with the clock in the middle.
# Neighbor flags sit on the side edges beside the inner corners, at the same
# heights on both sides, so that slice k's nb_hi_out faces slice k+1's
# nb_lo_in across the channel.
set bus_pins {}
set tracks [llength [get_ports {det_valid[*]}]]
set track_width [expr {[llength [get_ports {det_data[*]}]] / $tracks}]
for {set track 0} {$track < $tracks} {incr track} {
  set low [expr {$track * $track_width}]
  set high [expr {$low + $track_width - 1}]
  lappend bus_pins "det_valid\[$track\]"
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bus_pins "det_data\[$bit\]"
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bus_pins "out_data\[$bit\]"
  }
  if {$track == $tracks / 2 - 1} {
    lappend bus_pins out_valid out_last
  }
}
set bus_from [expr {$middle_left + $macro_halo}]
set bus_to [expr {$east_store_x - $macro_halo}]
place_edge_pins $bus_pins north $bus_from $bus_to $pin_layer_vertical

set south_middle [expr {$die_width / 2}]
set control_pins [port_names wt_* cfg_* ctl_* rst_n]
set status_pins [port_names st_* scan_*]
place_edge_pins $control_pins south $bus_from [expr {$south_middle - 1.0}] $pin_layer_vertical
place_edge_pins clk south [expr {$south_middle - 0.5}] [expr {$south_middle + 0.5}] $pin_layer_vertical
place_edge_pins $status_pins south [expr {$south_middle + 1.0}] $bus_to $pin_layer_vertical

set neighbor_from [expr {$core_margin_y + 2.0}]
set neighbor_to [expr {$neighbor_from + 4.0}]
place_edge_pins [port_names nb_lo_in* nb_lo_out*] west $neighbor_from $neighbor_to $pin_layer_horizontal
place_edge_pins [port_names nb_hi_out* nb_hi_in*] east $neighbor_from $neighbor_to $pin_layer_horizontal

# power grid
# M1 and M2 rails, M5 and M6 straps, and the supply pins on the M6 straps.
# The macros' supply pins are M4 bars, which the M5 straps over them reach.
# M5 runs at 2.7 um a net, so that a row cut short by a macro's halo still
# meets a strap of each net near its end, where the macro clock buffers sit.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each deskew macro draws 7 mW through bars only 0.096 um high, so it gets
# three pairs of M5 straps of its own, the middle pair over the centre of
# its bars and all of them 2.3 um clear of its pin edge.
define_pdn_grid -name deskew -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid deskew -layer M5 -width 0.12 -spacing 0.072 -pitch 1.632 -offset 2.392
add_pdn_connect -grid deskew -layers {M4 M5}
add_pdn_connect -grid deskew -layers {M5 M6}
define_pdn_grid -name stores -macro -cells fakeram_256x64 -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid stores -layers {M4 M5}

pdngen

# checks and reports
check_macros [expr {$macro_halo + 0.5}]
check_supplies
report_stage floorplan
write_db $build_dir/floorplan.odb
