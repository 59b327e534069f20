# ==============================================================================
# reserve.tcl    Routing blockages on the top's M7 tracks
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]

# The top routes the flash-channel buses across the block on every third M7
# track. A routing blockage of one wire's width on each keeps the block's own
# wires at spacing from them. It is added after the power grid, because pdngen
# keeps a wide margin from any blockage and would drop every M7 strap, which
# already stand on free tracks.
set layer [$tech findLayer $plan::reserved_layer]
set die   [$block getDieArea]
set half  [expr {round($plan::reserved_width * [$block getDbUnitsPerMicron] / 2)}]
set index 0
set reserved 0
foreach track_x [[$block findTrackGrid $layer] getGridX] {
  if {$index % $plan::reserved_period == $plan::reserved_phase} {
    odb::dbObstruction_create $block $layer \
      [expr {$track_x - $half}] [$die yMin] [expr {$track_x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "reserve: $reserved of $index $plan::reserved_layer tracks reserved"
