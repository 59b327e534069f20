# ==============================================================================
# flow_880.sdc    Implementation constraints of the 880 MHz revision
# ==============================================================================

source $::env(PROJECT_DIR)/constraints/func_880.sdc

# The flow repairs shift paths together with functional ones, so scan_en is
# released here. Sign-off holds it in each mode's own file.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, under the 10 ns shift
# clock, so its paths get one shift period here instead of a core cycle.
set_max_delay 10000 -from [get_ports scan_en]
