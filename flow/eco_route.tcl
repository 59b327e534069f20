# ==============================================================================
# eco_route.tcl    Detailed routing of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND)_repaired.odb $::env(ECO_ROUND)_repaired.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Pins without access
# ------------------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the round did not change. The pins of an earlier try are listed by the
# flow, and their nets are routed anew too.
set ripup_file $::env(RESULTS_DIR)/$::env(ECO_ROUND)_ripup_pins.txt
if {[file exists $ripup_file]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set ripped 0
  foreach name [split [string trim [read [open $ripup_file]]] \n] {
    set split_at [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split_at + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: pin $name has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route: $name without access, net [[$iterm getNet] getName] routed anew"
    incr ripped
  }
  global_route -end_incremental
  puts "eco_route: $ripped nets routed anew for pin access"
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# The repair session removed the wires of every net it changed, and kept the
# others. The router is stepped by hand: a plain detailed_route rips up and
# routes every net again in its first three passes (3.5 hours here).
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUND)_drc.rpt -verbose 1

# Arguments of a pass: worker size in gcells, offset, maze iterations, DRC,
# marker and fixed-shape costs, marker decay, rip-up mode (0 nets at a
# violation, 3 nets without wires) and whether guides bind.
set start [clock seconds]
drt::step_dr 7 0 3 8 0 8 0.95 3 1
puts "eco_route: changed nets routed, [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Passes around violations
# ------------------------------------------------------------------------------

set offsets {0 -2 -5 -1 -3 -4 -6}
for {set pass 0} {$pass < $::env(ECO_ROUTE_PASSES)} {incr pass} {
  set before [drt::detailed_route_num_drvs]
  if {$before == 0} break
  set start [clock seconds]
  drt::step_dr 7 [lindex $offsets [expr {$pass % [llength $offsets]}]] 8 8 32 8 0.95 0 0
  puts "eco_route: pass $pass, $before to [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
}
drt::step_end

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.sdc
