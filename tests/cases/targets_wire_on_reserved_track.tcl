# ==============================================================================
# targets_wire_on_reserved_track.tcl    Signal wire routed along a reserved M7 track
# ==============================================================================
# Expect: m7_shapes .* FAIL .*on a reserved track

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $layer] getGridX] 300]
set net   [$block findNet scan_en]
set dbu   [$block getDbUnitsPerMicron]

set wire    [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $track [expr {20 * $dbu}]
$encoder addPoint $track [expr {60 * $dbu}]
$encoder addTechVia [$tech findVia VIA67]
$encoder end
