# Static drop estimate of one supply net, a design aid for the grid and not a sign-off check
#
# IR_DB        database with the grid
# IR_NET       VDD or VSS
# IR_POWER     a sign-off run's folder, for power/instances.tsv and report.json
# IR_OUT       prefix of the voltage file written
# IR_SUPPLY    supply in volts, 0.7 by default

set net_name $::env(IR_NET)
set power_dir $::env(IR_POWER)
set supply 0.7
if {[info exists ::env(IR_SUPPLY)]} {
  set supply $::env(IR_SUPPLY)
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "ir_estimate: no net $net_name"
}

# resistances
# The platform leaves M8 and M9 without resistance, and the database's own
# values differ from the extraction rules. These are the ohms a square (metal)
# and a cut (via) that the sign-off drop analysis uses.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER {set_pdnsim_net_voltage -net [$other getName] -voltage $supply}
    GROUND {set_pdnsim_net_voltage -net [$other getName] -voltage 0}
  }
}

# instance powers
# The power report gives hardened blocks no power of their own, so the
# report's macro power is shared evenly among them, as sign-off does with a
# block's own figure.
set watts {}
set file [open $power_dir/power/instances.tsv]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  set value [lindex $fields 5]
  if {$value > 0} {
    dict set watts [lindex $fields 0] $value
  }
}
close $file
set file [open $power_dir/report.json]
if {![regexp {"macro_power_mw":\s*([0-9.eE+-]+)} [read $file] -> macro_mw]} {
  error "ir_estimate: no macro_power_mw in $power_dir/report.json"
}
close $file
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}
set set_count 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set value [dict get $watts $name]
  } elseif {[lsearch -exact $blocks $inst] >= 0} {
    set value [expr {$macro_mw * 1e-3 / [llength $blocks]}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $value
  set total [expr {$total + $value}]
  incr set_count
}
puts [format "ir_estimate: power set on %d instances, %.2f mW, %.2f mW a block" \
  $set_count [expr {$total * 1e3}] [expr {$macro_mw / max(1, [llength $blocks])}]]

# sources
# The solver feeds a net over all of its pins. Pins below the highest pin
# layer become plain wires, and only the highest layer's shapes feed the net.
set top_level -1
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$top_level < 0} {
  error "ir_estimate: $net_name has no pin shapes"
}
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[$layer getRoutingLevel] == $top_level} {
        lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin {*}$source
}
$pin setPlacementStatus FIRM
puts "ir_estimate: $net_name fed over [llength $sources] shapes on [[lindex $sources 0 0] getName]"

set em_options {}
if {[info exists ::env(IR_CURRENTS)]} {
  set em_options [list -enable_em -em_outfile $::env(IR_OUT).current.csv]
}
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT).voltage.csv {*}$em_options

# worst point
# Fillers and taps share their neighbors' rail nodes, so the worst place is
# named by a cell that draws current.
set file [open $::env(IR_OUT).voltage.csv]
gets $file
set worst -1.0
set worst_line ""
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  set drop [expr {abs([lindex $fields 5] - ($net_name eq "VDD" ? $supply : 0.0))}]
  if {$drop > $worst || ($drop == $worst && [dict exists $watts [string map {\\ {}} [lindex $fields 0]]])} {
    set worst $drop
    set worst_line $fields
  }
}
close $file
if {$worst < 0} {
  error "ir_estimate: no node in $::env(IR_OUT).voltage.csv"
}
lassign $worst_line inst terminal layer x y
puts [format "ir_estimate: %s worst drop %.2f mV (%.3f %%) at %s (%s, %s) on %s" \
  $net_name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $inst $x $y $layer]
