# src_top settings, by stage
set design src_top
# A trial runs a stage in a folder of its own (TOP_BUILD_DIR) on copies of
# the databases before it.
set build_dir build/src_top
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set sdc_func constraints/src_top.func.sdc
set sdc_shift constraints/src_top.shift.sdc
source flow/lib/kit.tcl

# slice views
set slice_views $::env(SLICE_VIEWS)
set slice_lef $slice_views/src_slice.lef
lappend kit_lefs $slice_lef
# M7 over the slices: 1 moves the slice LEF's M6 obstruction into the top,
# so that the global router uses M7 above the slices (floorplan.tcl). Tried
# as top-21 (electrical record, attempt 4): half the slew pins after
# routing, but three router markers at a slice's edge and setup -76.2 ps
# against -55.9 ps routed. Off until those are solved.
set m7_over_slices 0
read_liberty $slice_views/src_slice_$corner.lib

# outline
# Margins and channels are derived in the top floorplan document. Slices sit
# on a grid of 0.432 um across (8 sites, 9 M5 tracks) and 2.16 um up (8 rows,
# 45 M4 tracks), so that their pins stay on the top's tracks in R0 and R180.
set west_margin 20.0
set east_margin 30.0
set north_strip 20.0
set south_strip 35.0
set column_channel 8.0
set middle_channel 10.0
set core_margin 1.08
set slice_grid_x 0.432
set slice_grid_y 2.16
set slice_halo 1.08

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# routing and placement
set min_layer M2
set max_layer M7
set place_density 0.60

# Spacing of the long critical wires
# Nets on a path with less than route_spacing_slack ps of setup slack at the
# clock stage, and longer than route_spacing_length um, are routed at twice
# the spacing, because most of the capacitance of top-35's outward control
# wires was coupling to their neighbours. On the clock-stage database of
# top-37, a rebuild equal to top-35, 290 nets got the rule and routed setup
# read +5.3 ps extracted, against -87.9 ps without it (trial top-38).
# Detailed routing took 2.7 times the processor time. 0 turns it off.
set route_spacing_slack 100
set route_spacing_length 50

# The ECO times its new nets on the placement estimate (eco.tcl), 0 as
# ideal wires. As ideal wires, a new net of top-35's second round read
# 127 ps once routed and took read_data[1] to -29.4 ps (trial t2).
set eco_estimate_new_nets 1

# Nets that the ECO routes again on paths under route_spacing_slack, longer
# than this in um, are double spaced (eco.tcl). 0 turns it off. Rerouted
# nets had added up to 4.7 fF of coupling to untouched critical wires of
# top-35's second round (trial t2); at 50 um, 13 nets of trial t4's first
# round took the rule.
set eco_spacing_length 50

# setup repair at placement
set setup_repair_margin 0
set setup_repair_passes 10

# setup repair in the ECO, in ps (eco.tcl): the +15 ps sign-off target and
# the 5 ps that the ECO's own route may take from its estimate.
set eco_setup_margin 20

# hold repair in the ECO, in ps
# Top-35's ECO repaired to 5 ps and left +8.3 ps at FF, and flat timing
# read +7.4 ps on the same path (slice 2's out_data[50] into the output
# buffer), under the +10 ps target. At 15 ps, trial t4's first round
# reached +15.0 ps, with setup at +23.7 ps on its estimate and +11.3 ps
# extracted, against +40.7 and +40.1 ps in run F's first round at 5 ps; its
# route lost most on the out_ready paths, where its hold buffers sit. 12 ps
# is the target and the 0.9 ps by which flat timing read that path worse,
# with 1 ps to spare.
set eco_hold_margin 12

# electrical repair
# The ECO counts slew against a ceiling of 95% of the kit's 320 ps limit,
# so that no routed pin comes within 5% of it, and its last round repairs
# and routes again while a pin is over, three passes at most. It finds its
# nets on the extracted parasitics and buffers them on the estimate to a
# further margin in percent, because a new buffer's routed wire reads
# slower than its estimate. With 30% margins it rebuffered 617 nets, among
# them wires of the read pointer that were within the limit, and setup fell
# from -24.3 to -77.8 ps (ECO trial 2 on top-17).
set eco_slew_ceiling 304
set eco_electrical_passes 3
set eco_slew_margin 5
set eco_cap_margin 0
# A single-load net over the slew limit is buffered along its way round the
# slices, a buffer at most this many um of path from the last; any other net
# over the limit is rebuffered by the resizer at a Steiner length of
# eco_wire_length um (detour.tcl). On a copy of top-22's routed database the
# first round with the path buffers left 38 slew pins, against 108 without.
set eco_detour_length 80
set eco_detour_buffer BUFx4f_ASAP7_75t_L
set eco_wire_length 75
# Clock slew at register clock pins, in ps: the specification's 60 ps at
# the typical corner, less 10%, read at the slowest corner loaded (eco.tcl).
set eco_clock_slew_target 54
set eco_clock_buffer BUFx16f_ASAP7_75t_L
# The ECO buffers on the placement estimate, where the resizer drove whole
# routed wires from a BUFx2 (ECO trial 1 on top-17), so it repairs without
# the two smallest buffers.
set wire_repair_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}
# A cell that the ECO only swaps to another Vt can keep its wires (eco.tcl).
# On top-37's routed database the first round swapped 4 of 453 cells so,
# and its route then took 44.3 ps from its estimate against 29.8 ps (trial
# top-39), so it is off.
set eco_keep_swapped_wires 0

# The platform gives M8 and M9 no resistance, which stops grid analysis.
proc top_layer_rc {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Input slew that the chip may deliver at each pin, written into the timing
# views (flow/lib/view_limits.tcl), in ps: the kit's limit for a cell pin, as
# in the slice's views.
set input_slew_limit 320

# Only scan_en is freed during placement. scan_mode stays at 0, because it
# would open the reset bypasses and time the raw resets into every register.
set scan_controls {scan_en}
