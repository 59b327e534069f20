# ==============================================================================
# route_post.tcl    Routed database written before the check for unrouted nets
# ==============================================================================

# ORFS stops the route step with an error, and writes nothing, where a net is
# left unrouted. This copy, 5_2_route_unchecked.odb, is written first, so such
# a run can still be read. The stage's result stays 5_2_route.odb.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
