# ==============================================================================
# check_floorplan.tcl    Floorplan, pin and scan targets of a placed database
# ==============================================================================

source $::env(PROJECT_DIR)/scripts/check_common.tcl
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set db       [ord::get_db]
set tech     [$db getTech]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

lassign [block_areas $block] cell_area macro_area macros
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]
puts [format "outline: core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $aspect $utilization]

if {$utilization < $check::utilization_low || $utilization > $check::utilization_high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" \
    $utilization $check::utilization_low $check::utilization_high]
}
if {abs($aspect - $plan::aspect) > 0.05} {
  fail [format "core aspect %.3f, not %.1f" $aspect $plan::aspect]
}

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

set data_srams [plan::bank_srams $block fakeram_256x128]
set tag_srams  [plan::bank_srams $block fakeram7_128x64]
set banks      [dict size $data_srams]
if {$banks < 6 || $banks > 8 || [dict size $tag_srams] != $banks} {
  fail "$banks data and [dict size $tag_srams] tag SRAMs, not one of each for 6 to 8 banks"
}

set column_top 0
set previous_ux ""
dict for {bank data} $data_srams {
  set tag [dict get $tag_srams $bank]
  set want [expr {$bank % 2 ? "R0" : "MY"}]
  foreach sram [list $data $tag] {
    if {[$sram getOrient] ne $want} {
      fail "bank $bank [$sram getName] is [$sram getOrient], not $want with pins to its channel"
    }
  }
  set data_box [$data getBBox]
  set tag_box  [$tag getBBox]
  if {[$data_box yMin] != [$core yMin]} {
    fail "bank $bank data SRAM is not on the south core edge"
  }
  set gap [um [expr {[$tag_box yMin] - [$data_box yMax]}]]
  if {[$tag_box xMin] != [$data_box xMin] || $gap < 1.5 || $gap > 2.5} {
    fail [format "bank %d tag SRAM not 2 um above its data SRAM (%.3f um)" $bank $gap]
  }
  set column_top [expr {max($column_top, [$tag_box yMax])}]

  # Back-to-back columns abut, pairs keep a channel between them.
  if {$previous_ux ne ""} {
    set spacing [um [expr {[$data_box xMin] - $previous_ux}]]
    if {$bank % 2 == 0 && ($spacing < 0 || $spacing >= $plan::site_width)} {
      fail [format "banks %d and %d are %.3f um apart, not abutting" [expr {$bank - 1}] $bank $spacing]
    }
    if {$bank % 2 == 1 && $spacing < 30} {
      fail [format "channel of banks %d and %d is %.3f um" [expr {$bank - 1}] $bank $spacing]
    }
  }
  set previous_ux [$data_box xMax]
}

foreach sram [plan::instances_of $block fakeram_256x64] {
  if {[$sram getOrient] ne "MY" || [[$sram getBBox] yMax] != [$core yMax]} {
    fail "walker SRAM [$sram getName] is not on the north edge with pins east"
  }
  if {[[$sram getBBox] xMax] > [$core xMin] + [$core dx] / 2} {
    fail "walker SRAM [$sram getName] is not in the north-west"
  }
}
foreach {pattern orientation side} {*u_intake* MY west *u_copy_queue* R0 east} {
  set queue [plan::instances_of $block fakeregfile_64x64 $pattern]
  if {[llength $queue] != 1} {
    fail "no single queue SRAM matches $pattern"
    continue
  }
  set box [$queue getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [expr {$centre < [$core xMin] + [$core dx] / 4}]
  set east [expr {$centre > [$core xMax] - [$core dx] / 4}]
  if {[$queue getOrient] ne $orientation || !([set $side]) || [$box yMin] < $column_top} {
    fail "queue SRAM [$queue getName] is not at the $side edge of the north band, orientation $orientation"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round($plan::row_halo * $dbu) - 1}]
foreach macro $macros {
  lassign [corners [$macro getBBox]] lx ly ux uy
  set keep_out [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keep_out]} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}
# Cells are held to the macros only once they are legalized on the rows.
set site   [expr {round($plan::site_width * $dbu)}]
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getOrigin] x y
  if {![dict exists $row_ys $y] || ($x - [$core xMin]) % $site} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach macro $macros {
      if {[overlaps [corners [$inst getBBox]] [corners [$macro getBBox]]]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells overlap a macro"
  }
} else {
  puts "keep-outs: cells not legalized yet, rows only"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set band_ly [expr {$column_top + round($plan::pin_margin * $dbu) / 2}]
set edges {
  west  {clone_req_* clone_cpl_* reg_* clk_core clk_reg rst_core_n rst_reg_n scan_en scan_in*}
  north {axi_*}
  east  {copy_* scan_out*}
}
set top_level [[$tech findLayer $plan::top_signal_layer] getRoutingLevel]
set axi_lx [$die xMax]
set axi_ux [$die xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$want eq "" || [llength $pins] == 0} {
    fail "port $name has no edge or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  if {$edge ne $want} {
    fail "port $name is on the $edge edge, not $want"
  } elseif {$edge in {west east} && [$box yMin] < $band_ly} {
    fail "port $name lies beside the bank columns, not the north band"
  } elseif {$edge eq "north"} {
    set axi_lx [expr {min($axi_lx, [$box xMin])}]
    set axi_ux [expr {max($axi_ux, [$box xMax])}]
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "port $name is on $layer, above $plan::top_signal_layer"
  }
}
set axi_offset [um [expr {($axi_lx + $axi_ux) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
if {abs($axi_offset) > 0.05 * [um [$die dx]]} {
  fail [format "AXI4 pins centred %.1f um off the middle of the north edge" $axi_offset]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Whether a net is the port's own or a repair buffer's after it. Results are
# kept by net, since thousands of flops share each buffered net.
set ::from_port_seen {}
proc from_port {net port} {
  set key "[$net getName] $port"
  if {[dict exists $::from_port_seen $key]} {
    return [dict get $::from_port_seen $key]
  }
  set found [from_port_walk $net $port]
  dict set ::from_port_seen $key $found
  return $found
}

proc from_port_walk {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    fail "flop [$inst getName] ($master_name) has no scan"
  }
  if {![string match SDFH* $master_name]} continue
  if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
    fail "[$inst getName] SE is not on scan_en"
  }
  set shift_net [[$inst findITerm SI] getNet]
  if {$shift_net ne [[$inst findITerm D] getNet]} {
    incr stitched
  }
  dict set flops [$inst getName] $inst
}

# Next scan flop or scan_out port after a net, through repair buffers
proc scan_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list "" [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list $inst ""]
        }
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return {"" ""}
}

if {$stitched == 0} {
  puts "chains: not stitched yet, SI on D at [dict size $flops] flops"
} else {
  set seen 0
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port "scan_out\[$chain\]"
    set length 0
    set last ""
    while {1} {
      lassign [scan_successor $net] next port
      if {$port eq $out_port && $next eq ""} {
        break
      }
      if {$next eq ""} {
        fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set last $next
      set net [[$next findITerm QN] getNet]
      incr length
      if {$length > [dict size $flops]} {
        fail "chain $chain loops"
        break
      }
    }
    if {$last ne "" && [regexp {sync[^/]*[./]meta} [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr seen $length
    lappend lengths $length
  }
  puts "chains: lengths $lengths"
  if {$seen != [dict size $flops]} {
    fail "chains hold $seen of [dict size $flops] scan flops"
  }
  set core_lengths [lrange $lengths 0 14]
  if {[tcl::mathfunc::max {*}$core_lengths] > 1.05 * [tcl::mathfunc::min {*}$core_lengths] + 1} {
    fail "core chains differ by more than 5% in length"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne $plan::top_signal_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $plan::top_signal_layer"
}

# Every third M7 track carries a full-height routing blockage.
set reserved [reserved_tracks $block]
set missing  [unblocked_tracks $block $reserved]
if {[llength $missing]} {
  fail "reserved $plan::reserved_layer track at [um [lindex $missing 0]] um has no full blockage"
}
set tracks [[$block findTrackGrid [$tech findLayer $plan::reserved_layer]] getGridX]
puts "routing: [expr {[llength $reserved] - [llength $missing]}] of [llength $tracks] $plan::reserved_layer tracks reserved"

# No block shape, power included, within a wire's spacing of a reserved track
set reserved_layer [$tech findLayer $plan::reserved_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $reserved_layer} continue
      if {[near_reserved [$wire xMin] [$wire xMax]]} {
        fail "[$net getName] has an $plan::reserved_layer shape on a reserved track at [um [$wire xMin]] um"
        break
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
