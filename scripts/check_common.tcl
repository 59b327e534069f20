# ==============================================================================
# check_common.tcl    Procedures shared by the layout checks
# ==============================================================================

source $::env(PROJECT_DIR)/flow/plan.tcl

namespace eval check {

  # Floorplan utilization, cells and macros over the core. The outline is set
  # at 52% from the scan netlist. Taps and repair may add up to six points
  # before the channels lose the room that the timing ECO needs.
  variable utilization_low   [expr {100 * $plan::utilization - 1}]
  variable utilization_high  [expr {100 * $plan::utilization + 6}]

  # Reserved track grid, filled in by reserved_tracks
  variable keep
  variable pitch
  variable first
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc um {value} {
  return [plan::microns [ord::get_db_block] $value]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_lx a_ly a_ux a_uy
  lassign $b b_lx b_ly b_ux b_uy
  return [expr {$a_lx < $b_ux && $b_lx < $a_ux && $a_ly < $b_uy && $b_ly < $a_uy}]
}

# Standard cell and macro area in um2, fill left out
proc block_areas {block} {
  set cell_area  0.0
  set macro_area 0.0
  set macros     {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area $macros]
}

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# Every third track of the reserved layer, as x in database units
proc reserved_tracks {block} {
  set layer  [[[ord::get_db] getTech] findLayer $plan::reserved_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set check::pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set check::first [lindex $tracks 0]
  set check::keep  [expr {round(($plan::reserved_width / 2 + 0.032) * [$block getDbUnitsPerMicron])}]
  set reserved {}
  set index 0
  foreach track_x $tracks {
    if {$index % $plan::reserved_period == $plan::reserved_phase} {
      lappend reserved $track_x
    }
    incr index
  }
  return $reserved
}

# Reserved tracks that lack a full-height blockage of one wire's width
proc unblocked_tracks {block reserved} {
  set layer [[[ord::get_db] getTech] findLayer $plan::reserved_layer]
  set die   [$block getDieArea]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]
  }
  set width [expr {round($plan::reserved_width * [$block getDbUnitsPerMicron])}]
  set missing {}
  foreach track_x $reserved {
    if {![dict exists $blocked $track_x] || [dict get $blocked $track_x] < $width} {
      lappend missing $track_x
    }
  }
  return $missing
}

# Whether x from lx to ux comes within a wire's spacing of a reserved track
proc near_reserved {lx ux} {
  set period [expr {$check::pitch * $plan::reserved_period}]
  set base   [expr {$check::first + $plan::reserved_phase * $check::pitch}]
  set start  [expr {int(floor(double($lx - $check::keep - $base) / $period))}]
  for {set k $start} {$base + $k * $period < $ux + $check::keep} {incr k} {
    set x [expr {$base + $k * $period}]
    if {$x + $check::keep > $lx && $x - $check::keep < $ux} {
      return 1
    }
  }
  return 0
}
