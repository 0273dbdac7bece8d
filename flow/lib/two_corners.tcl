# Slow and fast corners in one session, for the stages that repair both
#
# The level's setup script ($setup_script) reads the SS views without a
# corner, which a session with corners refuses, so they are read for the slow
# corner here, and the kit's FF views and the macros' views for the fast one.
define_corners slow fast
rename read_liberty read_liberty_plain
proc read_liberty {args} {
  read_liberty_plain -corner slow {*}$args
}
source $setup_script
rename read_liberty {}
rename read_liberty_plain read_liberty
foreach vt $::env(VTS) {
  foreach lib [lsort [glob $::env(KIT)/lib/asap7sc7p5t_*_${vt}VT_FF.lib]] {
    read_liberty -corner fast $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty -corner fast $platform/lib/NLDM/$macro.lib
}
