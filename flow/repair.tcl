# ==============================================================================
# repair.tcl    Port budgets and repair after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/balance.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The gate copies share their original's enable, which now spreads over the
# whole group, so its nets are buffered before timing repair.
repair_design_helper

# HB2xp67 has about twice the fast-corner delay of a BUFx2 in the same area,
# so the delay cells need fewer hold buffers. The platform bars them with
# every other xp cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper

# The first pass stops with hold missed (RSZ-0064). A second one, on hold
# alone, cleared the rest on a globally routed database.
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
global_connect
