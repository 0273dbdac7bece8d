# ASAP7 views of one corner (CORNER: SS, TT or FF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VTS) {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  lappend kit_lefs $platform/lef/$macro.lef
}

source $platform/liberty_suppressions.tcl
foreach vt $::env(VTS) {
  foreach lib [lsort [glob $::env(KIT)/lib/asap7sc7p5t_*_${vt}VT_$corner.lib]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Synthesis keeps away from SDF* because it maps plain flops; here the scan
# flops are in the netlist and may be resized. Stages apply the list once the
# design is linked.
set dont_use [lsearch -all -inline -not -glob $::env(DONT_USE) SDF*]
set rc_script $platform/setRC.tcl
