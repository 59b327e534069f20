# ==============================================================================
# eco_vt.tcl    Threshold-voltage swaps on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(PROJECT_DIR)/flow/net_names.tcl
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_ROUND)_before.spef
}
puts "eco_vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# The three threshold flavors of an ASAP7 cell share one layout apart from the
# implant, so a swap keeps every pin shape and every wire. Clock tree cells,
# clock gates and macros are never swapped.
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin  $::env(ECO_VT_HOLD_MARGIN)

set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver ne ""} {
    dict set clock_cells [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
  }
}
puts "eco_vt: [dict size $clock_cells] clock network cells kept"

proc faster_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

# Cells on a path, by their driving pins
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    lappend cells [list $cell [sta::sta_to_db_inst $cell]]
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Slew: drivers of nets near the limit go to SLVT
# ------------------------------------------------------------------------------

# Every net from ECO_VT_SLEW_PS on is taken, well below the 320 ps limit,
# since routed slews on run E2 read up to a fifth above the repair's estimate.
set held {}
set swapped {}
set slew_drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slew_max] < $::env(ECO_VT_SLEW_PS)} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [dict exists $swapped $name]} continue
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    dict set swapped $name 1
    incr slew_drivers
  }
}
puts "eco_vt: $slew_drivers drivers of nets over $::env(ECO_VT_SLEW_PS) ps to SLVT"

# ------------------------------------------------------------------------------
# Setup: cells of the failing paths go to SLVT
# ------------------------------------------------------------------------------

# A cell that a hold miss needed back at its own flavor stays there.
for {set pass 0} {$pass < $::env(ECO_VT_PASSES)} {incr pass} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 \
               -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  foreach path $paths {
    foreach pair [path_cells $path] {
      lassign $pair cell inst
      set name [$inst getName]
      if {[dict exists $clock_cells $name] || [dict exists $held $name]} continue
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq ""} continue
      replace_cell $cell $faster
      dict set swapped $name 1
      incr count
    }
  }
  puts "eco_vt: pass $pass, [llength $paths] endpoints under $setup_margin ps, $count cells to SLVT"

  # Hold at the fast corner: swapped cells on a path that misses go back
  set restored 0
  foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach pair [path_cells $path] {
      lassign $pair cell inst
      set name [$inst getName]
      if {![dict exists $swapped $name]} continue
      replace_cell $cell [dict get $original $name]
      dict unset swapped $name
      dict set held $name 1
      incr restored
    }
  }
  puts "eco_vt: pass $pass, $restored cells restored for hold"
  if {$count == 0 && $restored == 0} break
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "eco_vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -violators

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "eco_vt: [dict size $swapped] cells swapped, [dict size $held] kept for hold, SLVT [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"

# Same places and pin shapes, so the routed wires stand as they are
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.sdc
