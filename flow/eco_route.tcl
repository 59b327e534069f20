# ==============================================================================
# eco_route.tcl    Detailed routing of the nets that the ECO changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND)_repaired.odb $::env(ECO_ROUND)_repaired.sdc
set_propagated_clock [all_clocks]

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
