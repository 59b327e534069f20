# ==============================================================================
# route_post.tcl    Router passes around violations after the stock passes
# ==============================================================================

# ORFS stops the route step with an error, and writes nothing, where a net is
# left unrouted. The database of the stock passes, 5_2_route_unchecked.odb, is
# written first, so such a run can still be read.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb

# Passes around violations
# The stock passes end after the second one, which routes every net again
# and takes more than an hour here. The later passes work only where the
# router found a violation, in the same session, until none is left.
if {[drt::detailed_route_num_drvs] > 0} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  set route_passes 10
  source [file dirname [info script]]/route_passes.tcl
}
