# ==============================================================================
# targets_late_port_register.tcl    Eight buffers ahead of a clk_reg port register
# ==============================================================================
# Expect: port_skew_clk_reg_slow .* FAIL

source [file join [file dirname [info script]] clock_delay.tcl]

set endpoint [lindex [get_fanout -from [get_ports {reg_wdata[16]}] -endpoints_only -flat] 0]
set flop     [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
delay_clock_pin [$flop findITerm CLK] 8 late_port_register
