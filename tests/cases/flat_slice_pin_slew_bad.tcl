# Bad case of the flat timing check's slew inside the slices: every buffer
# or inverter of the top that drives a data input of slice 0 becomes the
# weakest buffer of the kit, HB1xp67, as if repair had left long wires on
# them. On top-19 the scan input's driver alone took the slew at the slice's
# first cell on that net from 199 to 559 ps; on top-27 that one net stayed
# under the limit, so the case now weakens every such driver. The check must
# name a pin inside u_slice0.
set weak [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set replaced 0
foreach pin [get_pins u_slice0/*] {
  if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "u_slice0/clk"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      replace_cell $cell $weak
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "flat_slice_pin_slew_bad: no buffer or inverter drives an input of u_slice0"
}
puts "flat_slice_pin_slew_bad: $replaced drivers of u_slice0's inputs made HB1xp67"
