# ==============================================================================
# frozen_moved_macro.tcl    One data SRAM moved east by one site
# ==============================================================================
# Expect: FAIL: macro .* location

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

# The status is put back, so that only the location differs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setPlacementStatus $status
    break
  }
}
