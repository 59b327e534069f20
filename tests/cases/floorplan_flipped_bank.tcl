# ==============================================================================
# floorplan_flipped_bank.tcl    Bank 0 data SRAM turned away from its channel
# ==============================================================================
# Expect: FAIL: bank 0

source $::env(PROJECT_DIR)/flow/plan.tcl
set data [dict get [plan::bank_srams [ord::get_db_block] fakeram_256x128] 0]
$data setPlacementStatus PLACED
$data setOrient R0
