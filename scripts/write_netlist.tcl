# Verilog netlist of a database for the own checks: openroad -exit scripts/write_netlist.tcl
# NETLIST_DB names the database, NETLIST_OUT the netlist, and NETLIST_EDIT,
# if set, a Tcl file applied to the database first.
if {![file exists $::env(NETLIST_DB)]} {
  error "write_netlist: $::env(NETLIST_DB) is missing"
}
read_db $::env(NETLIST_DB)
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT).part
file rename -force $::env(NETLIST_OUT).part $::env(NETLIST_OUT)
