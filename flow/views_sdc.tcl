# ==============================================================================
# views_sdc.tcl    Constraints of one mode for hand-off
# ==============================================================================

set generator flow/views_sdc.tcl
source $::env(PROJECT_DIR)/flow/views.tcl

set mode $::env(VIEWS_MODE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets count from the mean clock arrival at the registers. Against the
# routed tree at the flow's corners, at_mean_arrival names a register clock
# pin as the reference, and the written file keeps that pin, so it needs no
# script of its own.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  source [file join $::env(PROJECT_DIR) $sdc]
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/${design}_$mode.sdc.body
write_generated $out/${design}_$mode.sdc # "" \
  "Mode $mode ([join $::env(VIEWS_SDC) {, }]), port delays referred to the routed clock tree."
