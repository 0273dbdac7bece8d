# Deliberate faults for the physical targets: slice 1 moved 6 um east, which
# widens the channel beside slice 0, an AND gate on a neighbor net, and a
# buffer on a scan flop's QN whose output net has no load.
set dbu [$top_block getDbUnitsPerMicron]
set slice1 [$top_block findInst u_slice1]
$slice1 setPlacementStatus PLACED
lassign [$slice1 getLocation] x y
$slice1 setLocation [expr {$x + 6 * $dbu}] $y

set sink [$slice1 findITerm {nb_lo_in[0]}]
set net [$sink getNet]
set gate [odb::dbInst_create $top_block [[dict get $databases top] findMaster AND2x2_ASAP7_75t_R] neighbor_gate]
$sink disconnect
[$gate findITerm A] connect $net
[$gate findITerm B] connect $net
[$gate findITerm Y] connect [odb::dbNet_create $top_block neighbor_gated]
$sink connect [[$gate findITerm Y] getNet]

foreach inst [$top_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set buffer [odb::dbInst_create $top_block [[dict get $databases top] findMaster BUFx2_ASAP7_75t_L] unloaded_buffer]
[$buffer findITerm A] connect [[$flop findITerm QN] getNet]
[$buffer findITerm Y] connect [odb::dbNet_create $top_block unloaded_net]
