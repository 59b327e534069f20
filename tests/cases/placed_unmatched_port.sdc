# ==============================================================================
# placed_unmatched_port.sdc    Functional constraints with a misspelt port
# ==============================================================================
# Expect: FAIL: get_ports copy_descriptor

source $::env(PROJECT_DIR)/constraints/func.sdc

set_output_delay -clock clk_core -max 529.2 [get_ports copy_descriptor*]
