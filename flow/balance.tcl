# ==============================================================================
# balance.tcl    Early port registers of clk_core delayed
# ==============================================================================

source [file join $::env(PROJECT_DIR) flow plan.tcl]

# The delay model of clock.tcl leaves some port registers early. Their gate
# or branch buffer is fed through a delay cell chosen by the same model and
# sized to the median of the port registers at the slow corner. Into a gate's
# 2 fF clock pin the HB cells exceed the slew limit, so BUFx2 is the usual
# choice there.
set balance_window 8.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {[regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
    return [list $clock $late]
  }
  return {}
}

# Port registers of clk_core by the cell that drives their clock pin
set arrivals {}
set by_driver {}
dict for {name pin} [plan::port_registers] {
  set arrival [slow_arrival $pin]
  if {$arrival eq "" || [lindex $arrival 0] ne "clk_core"} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lappend arrivals [lindex $arrival 1]
  dict lappend by_driver [get_cells -of_objects $driver] [lindex $arrival 1]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "balance: %d port registers on %d drivers, slow %.1f to %.1f ps, median %.1f ps" \
  [llength $arrivals] [dict size $by_driver] [lindex $arrivals 0] [lindex $arrivals end] $median]

set block [ord::get_db_block]
set delayed 0
dict for {cell values} $by_driver {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$mean >= $median - $balance_window} continue
  set inst [sta::sta_to_db_inst $cell]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set master [pick $delay_cells [expr {[input_cap [[$inst getMaster] getName]] + 0.3}] \
    [expr {$median - $mean}]]
  set cell_master [[ord::get_db] findMaster $master]
  set delay [odb::dbInst_create $block $cell_master clock_delay_$delayed]
  set net [odb::dbNet_create $block clock_delay_$delayed]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  puts [format "balance: %s %.1f ps early, fed through %s" [$inst getName] [expr {$median - $mean}] $master]
  incr delayed
}
puts "balance: $delayed delay cells"

if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
}
source [file join $::env(PROJECT_DIR) flow clock_report.tcl]
