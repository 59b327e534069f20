# ==============================================================================
# targets_slvt_everywhere.tcl    Every cell with an SLVT twin swapped to it
# ==============================================================================
# Expect: slvt_share .* FAIL

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
