# ==============================================================================
# repair.tcl    SRAM clocks, port budgets and repair after the tree
# ==============================================================================

global sram_clock_pins

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net at the top of the tree that the builder hung below a logical clock net
proc tree_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_xy {iterm} {
  set found [$iterm getAvgXY]
  if {[llength $found] == 3 && [lindex $found 0]} {
    return [lrange $found 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Site just outside the macro edge nearest to its pin. A buffer beside the tree
# node left up to 34 fF of wire on the SRAM's clock pin, with a slew of 95 ps
# and 41 ps of wire delay at the fast corner.
proc sram_side {inst pin_x pin_y} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {3 * $dbu}]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# Leaf buffers of the ungated register tree, by logical clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [clock_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  dict set leaves [$leaf getName] $leaf
}

# Each SRAM clock pin gets a buffer of its own, placed beside the tree buffer
# that feeds the leaf nearest to the pin and sharing that buffer's input. The
# SRAM then sees the edge one buffer level before its flops, which covers its
# input hold, and the leaf nets keep their load and their delay.
set sram_buffers 0
foreach entry $sram_clock_pins {
  lassign $entry iterm logical
  lassign [pin_xy $iterm] pin_x pin_y
  set best ""
  set best_distance ""
  dict for {name leaf} $leaves {
    set input [[$leaf findITerm A] getNet]
    if {[tree_root $input] ne $logical} continue
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $logical
    puts "repair: [[$iterm getInst] getName] on $logical, no leaf found"
    continue
  }

  set feed   [[$best findITerm A] getNet]
  set parent [clock_driver $feed]
  if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set parent [$parent getInst]
    set feed   [[$parent findITerm A] getNet]
  } else {
    set parent $best
  }

  set sram_name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$parent getMaster] "sram_clock_buffer_$sram_buffers"]
  set net    [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $net setSigType CLOCK
  lassign [sram_side [$iterm getInst] $pin_x $pin_y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "repair: $sram_name clocked by [$buffer getName] at its pin, fed like [$parent getName], leaf [$best getName] [expr {$best_distance / 1000.0}] um from its pin"
  incr sram_buffers
}
puts "repair: $sram_buffers SRAM clock buffers"

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/balance.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -corner fast -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# HB2xp67 has about twice the fast-corner delay of a BUFx2 in the same area,
# so the delay cells need fewer hold buffers. The platform bars them with
# every other xp cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper

# The first pass stops with hold missed (RSZ-0064). A second one, on hold
# alone, cleared the rest on a globally routed database.
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
global_connect
