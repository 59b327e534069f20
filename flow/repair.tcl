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

# Each SRAM clock pin joins the input net of the leaf buffer that clocks the
# nearest flop of its own logical clock, one level above the flops. The SRAM
# then sees the edge early by one buffer, which covers its input hold.
foreach entry $sram_clock_pins {
  lassign $entry iterm logical
  set sram [$iterm getInst]
  set box  [$sram getBBox]
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[tree_root $leaf] ne $logical} continue
    set driver [clock_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flop_box [$inst getBBox]
    set distance [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $logical
  }
  $iterm connect $best
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/flow.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
global_connect
