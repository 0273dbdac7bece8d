# One cut link for the scan shift check: the 100th flop of slice chain 0
# takes its own QN on SI, as before the chains were stitched.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set flops 0
while {$flops < 100} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set next $inst
      incr flops
      set net [[$inst findITerm QN] getNet]
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next $inst
      set net [[$inst findITerm Y] getNet]
      break
    }
  }
  if {$next eq ""} {
    error "scan_cut_link: chain 0 ends after $flops flops"
  }
}
set si [$next findITerm SI]
$si disconnect
$si connect [[$next findITerm QN] getNet]
puts "scan_cut_link: [$next getName] now takes its own QN"
