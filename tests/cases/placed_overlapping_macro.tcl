# ==============================================================================
# placed_overlapping_macro.tcl    Tag SRAM of bank 0 moved onto its data SRAM
# ==============================================================================
# Expect: FAIL: .*overlaps

source $::env(PROJECT_DIR)/flow/plan.tcl
set block [ord::get_db_block]
set data [dict get [plan::bank_srams $block fakeram_256x128] 0]
set tag  [dict get [plan::bank_srams $block fakeram7_128x64] 0]
set box  [$data getBBox]
$tag setPlacementStatus PLACED
$tag setLocation [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
