# Deliberate floorplan faults for the floorplan check: slice 4 turned to R0,
# a detector pin moved to the south edge and a gate left in a channel.
set block [ord::get_db_block]
set slice4 [$block findInst u_slice4]
$slice4 setPlacementStatus PLACED
$slice4 setOrient R0
place_pin -pin_name {det_valid[0]} -layer M5 -location {100.0 0.0} -pin_size {0.024 0.192} -force_to_die_boundary
set slice [[$block findInst u_slice1] getBBox]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] channel_gate]
$gate setLocation [expr {[$slice xMax] + 2000}] [expr {[$slice yMin] + 20000}]
$gate setPlacementStatus PLACED
