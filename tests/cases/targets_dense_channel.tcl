# ==============================================================================
# targets_dense_channel.tcl    Extra cells packed into bank channel 1
# ==============================================================================
# Expect: channel_density_1 .* FAIL

source $::env(PROJECT_DIR)/flow/plan.tcl
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set data   [plan::bank_srams $block fakeram_256x128]
set x      [expr {([[[dict get $data 2] getBBox] xMax] + [[[dict get $data 3] getBBox] xMin]) / 2}]
set y      [expr {[[[dict get $data 2] getBBox] yMax] / 2}]

# About 1,600 um2, a fifth of the channel's rows
for {set index 0} {$index < 5000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
