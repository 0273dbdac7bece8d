# Bad case of the flat timing check's slew inside the slices: the top's
# driver of the net into slice 0's first scan input becomes the weakest
# buffer of the kit, HB1xp67, as if repair had left a long wire on it. On
# top-19 this took the slew at the slice's first cell on that net from 199 to
# 559 ps. The check must name a pin inside u_slice0.
set net [get_nets -of_objects [get_pins {u_slice0/scan_in[0]}]]
set drivers [get_pins -of_objects $net -filter "direction == output"]
if {[llength $drivers] != 1} {
  error "flat_slice_pin_slew_bad: [llength $drivers] drivers on the net into u_slice0/scan_in\[0\]"
}
replace_cell [get_cells -of_objects $drivers] [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
