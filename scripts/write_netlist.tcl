# ==============================================================================
# write_netlist.tcl    Verilog netlist of a database, for simulation
# ==============================================================================

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(CHECK_ODB)"
