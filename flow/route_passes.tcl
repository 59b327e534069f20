# ==============================================================================
# route_passes.tcl    Router passes around the remaining violations
# ==============================================================================

# Each pass rips up and routes again only the nets at a violation, on a worker
# grid offset from the pass before. The caller sets route_passes and has the
# router in single steps.
set offsets {0 -2 -5 -1 -3 -4 -6}
for {set pass 0} {$pass < $route_passes} {incr pass} {
  set before [drt::detailed_route_num_drvs]
  if {$before == 0} break
  set start [clock seconds]
  drt::step_dr 7 [lindex $offsets [expr {$pass % [llength $offsets]}]] 8 8 32 8 0.95 0 0
  puts "route: pass $pass, $before to [drt::detailed_route_num_drvs] violations, [expr {[clock seconds] - $start}] s"
}
drt::step_end
