# ==============================================================================
# check_frozen.tcl    Macro places and supply shapes against the start
# ==============================================================================

set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
set failures   0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

foreach path [list $start_path $final_path] {
  if {![file exists $path]} {
    fail "no database $path"
  }
}
if {$failures} {
  puts "check_frozen: failed with $failures FAIL lines, nothing compared"
  exit 1
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# The start goes into a database of its own. The final one is the session's,
# so that a bad input in CHECK_EDIT edits it as the other cases do.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start [[$start_db getChip] getBlock]

read_db $final_path
set final [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set dbu [$start getDbUnitsPerMicron]
if {[$final getDbUnitsPerMicron] != $dbu} {
  fail "database units differ: $dbu in the start, [$final getDbUnitsPerMicron] in the final database"
}
puts "check_frozen: start $start_path"
puts "check_frozen: final $final_path"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$inst getLocation] x y
      dict set places [$inst getName] [dict create master [$master getName] \
        location "[um $x] [um $y]" orientation [$inst getOrient] status [$inst getPlacementStatus]]
    }
  }
  return $places
}

set start_macros [macros $start]
set final_macros [macros $final]

dict for {name before} $start_macros {
  if {![dict exists $final_macros $name]} {
    fail "macro $name missing"
    continue
  }
  set after [dict get $final_macros $name]
  foreach item {master location orientation status} {
    if {[dict get $before $item] ne [dict get $after $item]} {
      fail "macro $name $item [dict get $before $item] -> [dict get $after $item]"
    }
  }
}
foreach name [dict keys $final_macros] {
  if {![dict exists $start_macros $name]} {
    fail "macro $name added"
  }
}
if {[dict size $start_macros] == 0} {
  fail "no macro in the start database"
}
puts "check_frozen: [dict size $start_macros] macros compared (master, location, orientation, status)"

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

# Every shape of every special wire, as net, layer (the cut layer for a via),
# via, box, shape type and wire type, with its count
proc supply_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[[$via getBottomLayer] getUpperLayer] getName]
          set via_name [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
          set via_name -
        }
        dict incr shapes [list [$net getName] $layer $via_name \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] [$swire getWireType]]
      }
    }
  }
  return $shapes
}

proc shape_text {key} {
  lassign $key net layer via_name x_min y_min x_max y_max shape wire
  set what [expr {$via_name eq "-" ? "$layer $shape" : "$layer via $via_name"}]
  return "$net $what ([um $x_min] [um $y_min]) to ([um $x_max] [um $y_max])"
}

set start_shapes [supply_shapes $start]
set final_shapes [supply_shapes $final]

# A changed shape shows as one missing and one added.
dict for {key count} $start_shapes {
  set have [expr {[dict exists $final_shapes $key] ? [dict get $final_shapes $key] : 0}]
  for {set i $have} {$i < $count} {incr i} {
    fail "supply shape missing: [shape_text $key]"
  }
}
dict for {key count} $final_shapes {
  set had [expr {[dict exists $start_shapes $key] ? [dict get $start_shapes $key] : 0}]
  for {set i $had} {$i < $count} {incr i} {
    fail "supply shape added: [shape_text $key]"
  }
}

# Coverage by net and layer
set totals   {}
set by_layer {}
dict for {key count} $start_shapes {
  lassign $key net layer
  dict incr totals $net $count
  dict incr by_layer "$net $layer" $count
}
foreach net {VDD VSS} {
  if {![dict exists $totals $net]} {
    fail "no $net shapes in the start database"
  }
}
set total 0
dict for {net count} $totals {
  set layers {}
  foreach layer [[$start_db getTech] getLayers] {
    if {[dict exists $by_layer "$net [$layer getName]"]} {
      lappend layers "[$layer getName] [dict get $by_layer "$net [$layer getName]"]"
    }
  }
  puts "check_frozen: $net $count shapes compared ([join $layers {, }])"
  incr total $count
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_frozen: failed with $failures FAIL lines, $final_path against $start_path"
  exit 1
}
puts "check_frozen: passed, [dict size $start_macros] macros and $total supply shapes unchanged"
