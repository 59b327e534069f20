# ==============================================================================
# views_physical.tcl    Netlist, abstract and parasitics for hand-off
# ==============================================================================

set generator flow/views_physical.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/plan.tcl

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -remove_cells [find_physical_only_masters] $out/$design.v.body
write_generated $out/$design.v // "" "Physical-only cells are left out."

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$design.lef.body

# Reserved M7 tracks
#
# write_abstract_lef covers each layer that holds a shape with one rectangle
# over the whole block, the reserved tracks included. The top routes its
# flash-channel buses on them, so M7 is written again as stripes that leave
# each blockage of flow/reserve.tcl open, widened by the layer's spacing on
# either side, which the block's own wires keep.
set layer   [$tech findLayer $plan::reserved_layer]
set spacing [$layer getSpacing]
set open_spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $plan::reserved_layer} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "views: $plan::reserved_layer blockage at x = [$box xMin] does not span the die"
  }
  lappend open_spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
}
if {![llength $open_spans]} {
  error "views: no $plan::reserved_layer blockage in $database, so no reserved track to leave open"
}
set open_spans [lsort -integer -index 0 $open_spans]

set digits [expr {int(ceil(log10($dbu)))}]
proc lef_rect {x_low x_high} {
  global die dbu digits
  set values {}
  foreach value [list $x_low [$die yMin] $x_high [$die yMax]] {
    lappend values [format %.${digits}f [expr {double($value) / $dbu}]]
  }
  return "     RECT  [join $values { }] ;"
}

set first_center [expr {([lindex $open_spans 0 0] + [lindex $open_spans 0 1]) / 2}]
set reserved_lines [list \
  "    # $plan::reserved_layer is open on [llength $open_spans] reserved tracks for the top's buses,\
one in $plan::reserved_period from x = [format %.${digits}f [expr {double($first_center) / $dbu}]] um" \
  "    LAYER $plan::reserved_layer ;"]
set x [$die xMin]
foreach span $open_spans {
  lassign $span low high
  if {$low > $x} {
    lappend reserved_lines [lef_rect $x $low]
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
  lappend reserved_lines [lef_rect $x [$die xMax]]
}

set file [open $out/$design.lef.body r]
set text [read $file]
close $file
set lines {}
set in_obstruction 0
set skipping 0
set replaced 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set skipping [expr {$name eq $plan::reserved_layer}]
    if {$skipping} {
      lappend lines {*}$reserved_lines
      incr replaced
    }
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend lines $line
  }
}
if {$replaced != 1} {
  error "views: the abstract has $replaced $plan::reserved_layer obstruction layers, 1 expected"
}
set file [open $out/$design.lef.body w]
puts $file [join $lines \n]
close $file
write_generated $out/$design.lef # "" \
  "$plan::reserved_layer is obstructed except on the [llength $open_spans] reserved tracks."

# Pins by edge, for the log
set edges {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[[$bterm getNet] isSpecial]} {
    dict incr edges supply
  } elseif {[$box xMin] <= [$die xMin]} {
    dict incr edges west
  } elseif {[$box xMax] >= [$die xMax]} {
    dict incr edges east
  } elseif {[$box yMax] >= [$die yMax]} {
    dict incr edges north
  } elseif {[$box yMin] <= [$die yMin]} {
    dict incr edges south
  } else {
    dict incr edges inside
  }
}
puts "views: pins by edge $edges"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has a single set of extraction rules, so one SPEF serves the slow,
# typical and fast corners alike. Extraction rewrites the wires and drops the
# router's patches, so it runs after the abstract and the netlist.
source $::env(PROJECT_DIR)/flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.body
write_generated $spef // "" \
  "ASAP7 has one set of extraction rules, so this SPEF is the same at every corner."
