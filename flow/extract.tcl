# ==============================================================================
# extract.tcl    Parasitics of the routed database for the ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(PROJECT_DIR)/flow/net_names.tcl

source $::env(PROJECT_DIR)/flow/cut_resistance.tcl

# The extraction rewrites the wires and drops the router's patches, so this
# session writes only the SPEF and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_ROUND)_before.spef
