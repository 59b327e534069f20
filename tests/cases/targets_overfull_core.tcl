# ==============================================================================
# targets_overfull_core.tcl    Extra cells in the north band above the limit
# ==============================================================================
# Expect: utilization .* FAIL

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core   [$block getCoreArea]
set x      [expr {([$core xMin] + [$core xMax]) / 2}]
set y      [expr {[$core yMax] - 10 * [$block getDbUnitsPerMicron]}]

# About 2,500 um2, a little over 3% of the core
for {set index 0} {$index < 8000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
