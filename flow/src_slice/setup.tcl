# src_slice settings, by stage
set design src_slice
set build_dir build/src_slice
set sdc_func constraints/src_slice.func.sdc
set sdc_shift constraints/src_slice.shift.sdc
set scan_controls {scan_en scan_mode}
source flow/lib/kit.tcl

# outline
# Sizes are derived in the floorplan document. The die is a multiple of
# 0.432 um across (8 sites, 9 M5 tracks) and 2.16 um high (8 rows, 45 M4
# tracks), so that R180 copies at the top keep their pins on its tracks.
set die_width 133.056
set die_height 105.84
set core_margin_x 0.864
set core_margin_y 1.08

# macros
set macro_halo 2.16
set pin_keepout 3.0
set deskew_top_gap 8.1

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# routing and placement
set min_layer M2
set max_layer M6
set place_density 0.60

# hold repair on the routed database (hold_repair.tcl), in ps, 0 for none
# On slice-27's routed database 15 ps took the worst hold at FF from +8.5 to
# +12.8 ps with 139 buffers and left setup at SS at +26.8 ps (trial s2).
set routed_hold_margin 15

# Input slew that the level above may deliver at each pin, written into the
# timing views (flow/lib/view_limits.tcl), in ps: the kit's own limit for a
# cell pin, since each slice input reaches a cell inside. The slice is closed
# with a BUFx4 driving each input, whose edge is far sharper, and the view's
# input constraints are scalar, so flat timing checks what a slower edge
# costs inside (the first cell, a BUFx2 hold buffer, took about 0.14 ps more
# for each ps of input slew in flat timing of top-19).
set input_slew_limit 320
