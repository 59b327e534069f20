# ==============================================================================
# targets_missing_blockage.tcl    Blockage of one reserved M7 track removed
# ==============================================================================
# Expect: m7_blockages .* FAIL .*first without a blockage

set layer [[[ord::get_db] getTech] findLayer M7]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
