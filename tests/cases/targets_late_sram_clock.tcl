# ==============================================================================
# targets_late_sram_clock.tcl    Twelve buffers ahead of the walker tag SRAM clock
# ==============================================================================
# Expect: sram_clock_advance .* FAIL .*worst u_extent_walker.u_tags.u_macro

source $::env(PROJECT_DIR)/flow/plan.tcl
source [file join [file dirname [info script]] clock_delay.tcl]

set sram [plan::instances_of [ord::get_db_block] fakeram_256x64 *u_tags*]
delay_clock_pin [$sram findITerm clk] 12 late_sram_clock
