# Yosys synthesis for either level: yosys -c flow/synth.tcl
yosys -import
package require json

set out_dir $::env(SYNTH_DIR)
set period $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir

# design sources
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# cell and macro views, SS corner
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $::env(HARD_BLOCKS) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# coarse and fine generic synthesis
# The generic ABC pass and the adder map are left out: at this clock they gave
# slower logic than mapping the plain gates once, for delay, below.
synth -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
opt -purge

# flip-flops keep the register names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

# gate mapping for delay at the clock period
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set map_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend map_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$map_args {*}$dont_use -constr $constraints -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# cell counts by module, before flattening
set liberty_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty_args -liberty $lib
}
tee -q -o $out_dir/synth_hier.txt stat {*}$liberty_args
tee -q -o $out_dir/synth_hier.json stat -json {*}$liberty_args

# One row a module. read_slang names a module after its instance, so a row is a
# unit of the level, and its cells leave out those of the units below it.
set handle [open $out_dir/synth_hier.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle
set handle [open $out_dir/cells.csv w]
puts $handle "level,unit,cells,flops,area_um2"
set total_cells 0
set total_flops 0
set total_area 0.0
foreach name [lsort [dict keys $modules]] {
  set counts [dict get $modules $name]
  set unit [regsub {^\\[^$]*\$?} $name {}]
  if {$unit eq "" || $unit eq $top} {
    set unit $top
  } else {
    set unit [regsub "^$top\\." $unit {}]
  }
  set flops 0
  set cells 0
  set area [dict get $counts area]
  dict for {type count} [dict get $counts num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      set area [expr {$area - $count * [dict get $modules "\\$type" area]}]
      continue
    }
    incr cells $count
    if {[string match *DFF* $type]} {
      incr flops $count
    }
  }
  puts $handle [format "%s,%s,%d,%d,%.1f" $top $unit $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts $handle [format "%s,total,%d,%d,%.1f" $top $total_cells $total_flops $total_area]
close $handle

# flat netlist
flatten
opt_clean -purge
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
