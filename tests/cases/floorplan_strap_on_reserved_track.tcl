# ==============================================================================
# floorplan_strap_on_reserved_track.tcl    VDD strap laid on a reserved M7 track
# ==============================================================================
# Expect: FAIL: VDD has an M7 shape on a reserved track

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set half  [expr {round(0.016 * [$block getDbUnitsPerMicron])}]
set track [lindex [[$block findTrackGrid $layer] getGridX] 30]
set die   [$block getDieArea]

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax] STRIPE
