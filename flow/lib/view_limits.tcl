# Input slew limit of a block's timing view
#
# write_timing_model gives a block's input pins scalar setup and hold
# constraints, taken at the sharp edge of the SDC without drivers, and no
# max_transition. The level above then neither repairs the slew that its
# wires deliver to the block nor times what that slew costs inside. On top-19
# 200 of the 952 slice input pins saw more than 320 ps, and flat timing
# missed setup by 65.9 ps on one of them (scan_in[1] of u_slice5, 523 ps).
# So every input pin of the view gets the limit that the block was closed
# for, and the level above repairs to it like any cell pin.
proc limit_input_slew {path limit} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
  }
  if {!$count} {
    error "limit_input_slew: no input pin found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "limit_input_slew: $count input pins of $path limited to $limit ps"
}
