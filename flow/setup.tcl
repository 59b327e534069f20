# ==============================================================================
# setup.tcl    Layer parasitics for every stage
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the power mesh. The platform gives them no resistance,
# which stops the flow's drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Fitted to run E's extraction, vias included (runs/correlation_run_e.rst).
# The platform's signal estimate read the tree stage 53 ps optimistic on the
# worst endpoints, and these values 3 ps.
set_wire_rc -signal -resistance 6.0e-2 -capacitance 1.88e-1

# Three quarters of the tree's wire lies on M2 to M4, but M5's values give
# the tree latency that extraction reads, and the platform's 51 ohm/um reads
# it about 100 ps late.
set_wire_rc -clock -layer M5
