# ==============================================================================
# eco.tcl    Setup and hold repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing of the routed design
# ------------------------------------------------------------------------------

# One extraction, read into each corner
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

extract_routed 5_4_eco_before
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose

# HB2xp67 has about twice the fast-corner delay of a BUFx2 in the same area,
# so the delay cells need fewer hold buffers. The platform bars them with
# every other xp cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# repair_timing leaves some inputs with setup slack to spare, mostly on SRAMs
# (RSZ-0064). A buffer is put in front of each such pin, one a round, while
# the pin keeps 40 ps of setup slack.
set mended 0
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack \
                  -group_path_count 20000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slack_max] < 40.0} continue
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins $pin \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr inserted
    incr mended
  }
  puts "eco: round $round, $inserted hold buffers at input pins"
  if {$inserted == 0} break
}

# Cells that kept their place and master are locked, so that only new and
# resized cells move in legalisation and the rest keep their wires.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

# Nets of new, resized or moved cells are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $changed]] new, resized or moved cells, [dict size $nets] nets routed again"

global_route -end_incremental
# As many passes as the route stage takes
set passes [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $passes -verbose 1

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed 5_4_eco_after
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
