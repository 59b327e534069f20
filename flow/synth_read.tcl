# ==============================================================================
# synth_read.tcl    Register arrays mapped to flops at read
# ==============================================================================

# The small arrays go to word registers before any memory pass sees them. Left
# as memories, synth merges and widens their ports and folds address flops into
# the read ports, so the netlist's flops lose the RTL's names.
memory_collect
memory_map
