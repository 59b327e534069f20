# ==============================================================================
# frozen_removed_strap.tcl    One VDD strap on M5 deleted
# ==============================================================================
# Expect: FAIL: supply shape missing: VDD M5 STRIPE

set strap NULL
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      set strap $box
      break
    }
  }
  if {$strap ne "NULL"} break
}
odb::dbSBox_destroy $strap
