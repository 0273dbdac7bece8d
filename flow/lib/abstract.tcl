# Timing view of a block at one corner (CORNER), and its LEF with the slow one
source flow/$::env(BLOCK)/setup.tcl

read_db $build_dir/$::env(VIEW_SOURCE).odb
set_dont_use $dont_use

# A driver on the clock pin would be counted into every arc of the view, so
# the SDC is read without its drivers.
set ::views_without_drivers 1
read_sdc $sdc_func
source $rc_script
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
