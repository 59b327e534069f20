# ==============================================================================
# views_model.tcl    Liberty timing model of one corner
# ==============================================================================

set generator flow/views_model.tcl
source $::env(PROJECT_DIR)/flow/views.tcl

set corner $::env(VIEWS_CORNER)

# Only this corner is loaded. With several corners in one session,
# write_timing_model gave the fast view the slow corner's clock-to-output.
define_corners $corner
foreach library [corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_spef -corner $corner $spef

# Functional constraints without input drivers
#
# write_timing_model counts the clock port's driving cell into every arc, so
# the mode's set_driving_cell is ignored here and the top's own drivers count
# instead.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  source [file join $::env(PROJECT_DIR) $sdc]
}
set_propagated_clock [all_clocks]

# write_timing_model adds the clocks' source latency to the arcs
set_clock_latency -source 0 [all_clocks]

set model_sdc $::env(RESULTS_DIR)/model_$corner.sdc
write_sdc -no_timestamp $model_sdc
set file [open $model_sdc r]
if {[string first set_driving_cell [read $file]] >= 0} {
  error "views: $model_sdc still drives the inputs"
}
close $file

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib.body
write_generated $out/${design}_$corner.lib /* */ \
  "Corner $corner, functional mode ([join $::env(VIEWS_SDC) {, }]) without input driving cells.\
SRAM macro timing is typical at every corner."
