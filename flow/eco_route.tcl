# ==============================================================================
# eco_route.tcl    Detailed routing and fill after the ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
set_propagated_clock [all_clocks]

# With the old wires in place the router held 49 GB at a tenth of its first
# pass, against 19 GB in the route stage, whose database had none. The signal
# wires are removed, and every net is routed again from its guides.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
