# ==============================================================================
# eco.tcl    Slew, setup and hold repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(PROJECT_DIR)/flow/net_names.tcl

# New cells are named by round (eco1_hold_3), since a Verilog name must not
# start with the digit of the round's file name.
set prefix [lindex [split $::env(ECO_ROUND) _] end]
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing of the routed design
# ------------------------------------------------------------------------------

# Extracted in a session of its own (extract.tcl), which keeps the router's
# patches in this one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_ROUND)_before.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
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

# Slew and capacitance of the signal nets, with the routed loads
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# Clock pins over the clock slew limit
#
# Some leaf nets of the gated trees and of the clock gates' own tree run
# 70 um or more from their buffer, and their far pins see up to 184 ps of slew
# at the slow corner (sign-off's limit is 60 ps at the typical one). Each
# group of such pins within a few rows gets a tree buffer of its own beside it.
# The 880 MHz rounds leave the clock tree as it is.
set clock_buffers 0
if {$::env(ECO_CLOCK_REPAIR)} {
  set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
  set slew_limit   $::env(ECO_CLOCK_SLEW_LIMIT)
  set group_span   [expr {$::env(ECO_CLOCK_GROUP_UM) * [$block getDbUnitsPerMicron]}]
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $slew_limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net_name pins} $over {
    set groups {}
    foreach pin $pins {
      set xy [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] x0 y0 members
        if {abs([lindex $xy 0] - $x0) + abs([lindex $xy 1] - $y0) <= $group_span} {
          lset groups $i [list $x0 $y0 [concat $members [list $pin]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list {*}$xy [list $pin]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set x 0
      set y 0
      foreach pin $members {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set n [llength $members]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $members \
        -location [list [expr {$x / $n / double($dbu)}] [expr {$y / $n / double($dbu)}]] \
        -buffer_name ${prefix}_clock_$clock_buffers -net_name ${prefix}_clock_net_$clock_buffers
      incr clock_buffers
    }
  }
  puts "eco: [dict size $over] clock nets over $slew_limit ps, $clock_buffers clock buffers added"
}

# A slew round repairs slew and capacitance alone
if {$::env(ECO_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose

  # HB2xp67 has about twice the fast-corner delay of a BUFx2 in the same area,
  # so the delay cells need fewer hold buffers. The platform bars them with
  # every other xp cell.
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # repair_timing leaves some inputs with setup slack to spare, mostly on SRAMs
  # (RSZ-0064). A buffer is put in front of each such pin, one a round, while
  # the pin keeps 40 ps of setup slack.
  set mended 0
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack \
                    -group_path_count 20000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] < 40.0} continue
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins $pin \
        -buffer_name ${prefix}_hold_$mended -net_name ${prefix}_hold_net_$mended
      incr inserted
      incr mended
    }
    puts "eco: round $round, $inserted hold buffers at input pins"
    if {$inserted == 0} break
  }
}

puts "eco: after repair, new wires estimated"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
set still 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_LIMIT)} {
    incr still
  }
}
puts "eco: $still clock pins over $::env(ECO_CLOCK_SLEW_LIMIT) ps after repair"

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

# The router runs in a session of its own (eco_route.tcl). Beside this one's
# timing graph and parasitics it would need some 10 GB more than the machine
# has, and run E's ECO pass went into swap at a third of the route stage's pace.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND)_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_ROUND)_repaired.sdc
