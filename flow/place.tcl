# ==============================================================================
# place.tcl    Scan chain stitching after global placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains  15
set column_width [expr {round(2.16 * $dbu)}]

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

# Walks back from a clock pin through clock gates, buffers and inverters to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set registers {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $registers $port]} {
    error "place: [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend registers $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# West to east in columns of 2.16 um, up and down alternately within a column
proc chain_order {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A chain never ends on the first stage of a synchronizer, whose output would
# then reach the scan_out port.
proc move_first_stage {chain} {
  set last [lindex $chain end]
  if {[regexp {sync[^/]*[./]meta} [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# Core chains cut the die into bands of equal flop count, south to north.
set core_flops [lsort -integer -index 2 [dict get $registers clk_core]]
set per_chain  [expr {double([llength $core_flops]) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend chains [move_first_stage [chain_order [lrange $core_flops $first $last] $column_width]]
}
lappend chains [move_first_stage [chain_order [dict get $registers clk_reg] $column_width]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [output_net $block $flop]
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts "place: chain $index has [llength $chain] flops"
  incr index
}
