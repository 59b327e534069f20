# ==============================================================================
# report_timing.tcl    Setup and hold of a placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 0
source $::env(CHECK_SDC)
estimate_parasitics -placement

# Summary
puts "timing: database $::env(CHECK_ODB)"
puts "timing: constraints $::env(CHECK_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_reg} {
  puts "timing: worst setup slack to $clock"
  report_checks -path_delay max -to [all_registers -clock $clock] -group_path_count 1 -format end -digits 1
}

# Worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
