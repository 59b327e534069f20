# ==============================================================================
# setup.tcl    Layer parasitics for every stage
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power mesh. The platform gives them no resistance,
# which stops the flow's drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The tree is routed on M5 and above, far below the platform's clock estimate.
set_wire_rc -clock -layer M5
