# ==============================================================================
# check_targets.tcl    Implementation targets outside sign-off
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/scripts/check_common.tcl

set database $::env(CHECK_ODB)
set summary  $::env(CHECK_SUMMARY)
set lines    {}
set failures {}

proc target {name value unit limit verdict detail} {
  if {$verdict eq "FAIL"} {
    lappend ::failures $name
  }
  set shown [expr {$value eq "-" ? "-" : "$value $unit"}]
  puts [format "target: %-24s %-14s %-16s %-6s %s  %s" \
    $name $shown $limit $verdict [file tail $::database] $detail]
  lappend ::lines [join [list $name $value $unit $limit $verdict $::database $detail] \t]
}

proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}

proc finish {} {
  file mkdir [file dirname $::summary]
  set out [open $::summary w]
  puts $out [join {target value unit limit verdict database detail} \t]
  puts $out [join $::lines \n]
  close $out
  if {[llength $::failures]} {
    puts "check_targets: [llength $::failures] failures ([join $::failures {, }]) in $::database"
    exit 1
  }
  puts "check_targets: passed on $::database"
}

if {![file exists $database]} {
  foreach name {utilization cell_density channel_density slvt_share m7_blockages m7_shapes
                port_skew sram_clock_advance hold_buffers setup_margin} {
    target $name - "" - FAIL "no such database"
  }
  finish
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set core  [$block getCoreArea]
puts "targets: database $database"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

lassign [block_areas $block] cell_area macro_area macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
target utilization [format %.1f $utilization] % \
  [format "%.0f to %.0f" $check::utilization_low $check::utilization_high] \
  [verdict [expr {$utilization >= $check::utilization_low && $utilization <= $check::utilization_high}]] \
  [format "cells %.0f um2 and macros %.0f um2 over the core %.0f um2" $cell_area $macro_area $core_area]

# Rows are cut 2 um around every macro, so the row area is the core less the
# macros and their halos.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area > 0} {
  target cell_density [format %.1f [expr {100.0 * $cell_area / $row_area}]] % report REPORT \
    [format "cells %.0f um2 over the rows %.0f um2, the core less macros and halos" $cell_area $row_area]
} else {
  target cell_density - % report FAIL "no rows"
}

# ------------------------------------------------------------------------------
# Bank channels
# ------------------------------------------------------------------------------

proc clipped {box lx ly ux uy} {
  lassign $box box_lx box_ly box_ux box_uy
  set width  [expr {min($ux, $box_ux) - max($lx, $box_lx)}]
  set height [expr {min($uy, $box_uy) - max($ly, $box_ly)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {[um $width] * [um $height]}]
}

# A channel runs between the pins of a column pair, from the south core edge
# to the top of the taller tag SRAM.
set data_srams [plan::bank_srams $block fakeram_256x128]
set tag_srams  [plan::bank_srams $block fakeram7_128x64]
set channels {}
dict for {bank data} $data_srams {
  if {$bank % 2 || ![dict exists $tag_srams $bank]} continue
  set top [[[dict get $tag_srams $bank] getBBox] yMax]
  set ux  [$core xMax]
  if {[dict exists $data_srams [expr {$bank + 1}]]} {
    set ux  [[[dict get $data_srams [expr {$bank + 1}]] getBBox] xMin]
    set top [expr {max($top, [[[dict get $tag_srams [expr {$bank + 1}]] getBBox] yMax])}]
  }
  dict set channels [expr {$bank / 2}] [list [[$data getBBox] xMax] [$core yMin] $ux $top]
}

set channel_cells {}
set channel_holds {}
set channel_rows  {}
dict for {channel box} $channels {
  dict set channel_cells $channel 0.0
  dict set channel_holds $channel 0
  dict set channel_rows  $channel 0.0
  foreach row [$block getRows] {
    dict set channel_rows $channel [expr {[dict get $channel_rows $channel] + [clipped $box {*}[corners [$row getBBox]]]}]
  }
}

# Cells and hold buffers
set cells        0
set slvt         0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set is_hold [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]}]
  incr hold_buffers $is_hold
  dict for {channel box} $channels {
    set area [clipped $box {*}[corners [$inst getBBox]]]
    if {$area > 0} {
      dict set channel_cells $channel [expr {[dict get $channel_cells $channel] + $area}]
      dict incr channel_holds $channel $is_hold
    }
  }
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {[dict size $channels] == 0} {
  target channel_density - % "<= 65" FAIL "no bank column pair found"
}
dict for {channel box} $channels {
  set rows [dict get $channel_rows $channel]
  if {$rows <= 0} {
    target channel_density_$channel - % "<= 65" FAIL "no rows in the channel"
    continue
  }
  set density [expr {100.0 * [dict get $channel_cells $channel] / $rows}]
  target channel_density_$channel [format %.1f $density] % "<= 65" [verdict [expr {$density <= 65}]] \
    [format "cells %.0f um2 over rows %.0f um2, %d hold buffers" \
      [dict get $channel_cells $channel] $rows [dict get $channel_holds $channel]]
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

# Taps, end caps and fill are not cells of the logic.
if {$cells > 0} {
  set share [expr {100.0 * $slvt / $cells}]
  set plan_note [expr {$share <= 15 ? "within" : "above"}]
  target slvt_share [format %.1f $share] % "<= 25" [verdict [expr {$share <= 25}]] \
    "$slvt SLVT of $cells cells, $plan_note the 15% kept for the 880 MHz revision"
} else {
  target slvt_share - % "<= 25" FAIL "no standard cells"
}

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

set reserved [reserved_tracks $block]
set missing  [unblocked_tracks $block $reserved]
set detail   "[llength $reserved] reserved $plan::reserved_layer tracks"
if {[llength $reserved] == 0} {
  target m7_blockages - tracks 0 FAIL "no $plan::reserved_layer track grid"
} elseif {[llength $missing]} {
  target m7_blockages [llength $missing] tracks 0 FAIL \
    "$detail, first without a blockage at [um [lindex $missing 0]] um"
} else {
  target m7_blockages 0 tracks 0 PASS "$detail, every one blocked over the die height"
}

set reserved_layer [$tech findLayer $plan::reserved_layer]
set on_track    0
set first_shape ""
proc on_reserved {what lx ux} {
  if {[near_reserved $lx $ux]} {
    incr ::on_track
    if {$::first_shape eq ""} {
      set ::first_shape "$what at [um $lx] um"
    }
  }
}

# Layer boxes of a via on the reserved layer, relative to its origin
set via_boxes {}
proc reserved_via_boxes {via} {
  set key [$via getName]
  if {![dict exists $::via_boxes $key]} {
    set found {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::reserved_layer} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
    dict set ::via_boxes $key $found
  }
  return [dict get $::via_boxes $key]
}

# Routed signal and clock wires
set routed  0
set signals 0
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signals
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [lindex [$shape getViaXY] 0]
        foreach span [reserved_via_boxes $via] {
          lassign $span lx ux
          on_reserved "[$net getName] via" [expr {$x + $lx}] [expr {$x + $ux}]
        }
      } elseif {[[$path_shape cget -layer] getName] eq $plan::reserved_layer} {
        on_reserved "[$net getName] wire" [$shape xMin] [$shape xMax]
      }
    }
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set x [lindex [$box getViaXY] 0]
        foreach span [reserved_via_boxes $via] {
          lassign $span lx ux
          on_reserved "[$net getName] via" [expr {$x + $lx}] [expr {$x + $ux}]
        }
      } elseif {[$box getTechLayer] eq $reserved_layer} {
        on_reserved "[$net getName] strap" [$box xMin] [$box xMax]
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer} {
        on_reserved "pin [$bterm getName]" [$box xMin] [$box xMax]
      }
    }
  }
}

# Cell and macro geometry is not placed against the tracks here, so a master
# that draws on the layer stops the check.
set drawn {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $drawn [$master getName]]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  dict set drawn [$master getName] 0
  foreach box $boxes {
    if {[$box getTechLayer] eq $reserved_layer} {
      dict set drawn [$master getName] 1
    }
  }
}
set drawing_masters [dict keys [dict filter $drawn value 1]]

set detail "$routed of $signals signal nets routed"
if {$routed == 0} {
  set found [expr {$on_track ? ", $on_track shapes on reserved tracks, first $first_shape" : ""}]
  target m7_shapes - shapes 0 FAIL "no routing in the database$found"
} elseif {[llength $drawing_masters]} {
  target m7_shapes - shapes 0 FAIL "$detail, $plan::reserved_layer geometry in [lindex $drawing_masters 0]"
} elseif {$on_track} {
  target m7_shapes $on_track shapes 0 FAIL "$detail, first $first_shape on a reserved track"
} else {
  target m7_shapes 0 shapes 0 PASS "$detail, no wire, via, strap or pin on a reserved track"
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------

# The clocks are read before the tree is known, with ideal port budgets.
set ::clock_tree_built 0
source $::env(CHECK_SDC)

# A clock has its tree once its port drives only buffers and inverters.
set tree_missing {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend tree_missing "[get_name $clock] has no port net"
      continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct} {
      lappend tree_missing "[get_name $clock] drives $direct pins directly, no clock tree"
    }
  }
}

# Port delays count from the mean clock arrival, so the SDC is read again
# against the tree once the parasitics are in. The placement estimate leaves
# ideal clock nets out, so the clocks are propagated before it. Without a tree
# no timing target is measured.
if {[llength $tree_missing] == 0} {
  set_propagated_clock [all_clocks]
  if {$routed >= 0.9 * $signals} {
    # Coupling counts in full only once the SPEF is read back
    source $::env(PROJECT_DIR)/flow/cut_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(CHECK_SUMMARY)].spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# Early and late clock arrival of the rising edge at a pin, by scene
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {[regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set corner_arrival {slow late fast early}

if {[llength $tree_missing]} {
  target port_skew - ps "<= 30" FAIL [join $tree_missing ", "]
} else {
  set port_registers [plan::port_registers]

  set arrivals {}
  set unclocked {}
  dict for {name clock_pin} $port_registers {
    dict for {scene kind} $corner_arrival {
      set arrival [clock_arrival $clock_pin $scene]
      if {$arrival eq ""} {
        lappend unclocked "$name at $scene"
        continue
      }
      lassign $arrival clock early late
      dict lappend arrivals "$clock $scene" [list [set $kind] $name]
    }
  }
  if {[llength $unclocked]} {
    target port_skew - ps "<= 30" FAIL \
      "[llength $unclocked] port registers without a rising clock arrival, first [lindex $unclocked 0]"
  }

  foreach clock [all_clocks] {
    dict for {scene kind} $corner_arrival {
      set name port_skew_[get_name $clock]_$scene
      set key "[get_name $clock] $scene"
      if {![dict exists $arrivals $key]} {
        target $name - ps "<= 30" FAIL "no port register of [get_name $clock] with a clock arrival"
        continue
      }
      set sorted   [lsort -real -index 0 [dict get $arrivals $key]]
      set earliest [lindex $sorted 0]
      set latest   [lindex $sorted end]
      set skew     [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      target $name [format %.1f $skew] ps "<= 30" [verdict [expr {$skew <= 30}]] \
        [format "%d registers, %s insertion delay %.1f to %.1f ps, latest %s, %s" \
          [llength $sorted] $kind [lindex $earliest 0] [lindex $latest 0] [lindex $latest 1] $parasitics]
    }
  }

  # Latency by port group, for the integration notes. The group's patterns
  # stand in for the plan's list while its registers are found.
  set all_patterns $plan::port_patterns
  foreach {group patterns} {core_ports {clone_req_* clone_cpl_*} axi axi_* copy copy_* register reg_*} {
    set plan::port_patterns $patterns
    set group_registers [plan::port_registers]
    dict for {scene kind} $corner_arrival {
      set values {}
      dict for {name clock_pin} $group_registers {
        set arrival [clock_arrival $clock_pin $scene]
        if {$arrival ne ""} {
          lappend values [lindex $arrival [expr {$kind eq "early" ? 1 : 2}]]
        }
      }
      set name port_latency_${group}_$scene
      if {[llength $values] == 0 || [llength $values] != [dict size $group_registers]} {
        target $name - ps report FAIL "[llength $values] of [dict size $group_registers] registers with a clock arrival"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      target $name [format %.1f $mean] ps report REPORT \
        [format "%d registers, %s arrival min %.1f, mean %.1f, max %.1f ps, %s" [llength $values] $kind \
          [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $parasitics]
    }
  }
  set plan::port_patterns $all_patterns
}

# ------------------------------------------------------------------------------
# SRAM clocks at the fast corner
# ------------------------------------------------------------------------------

# Each SRAM clock pin is compared with the earliest flop that drives one of
# its inputs, which is the launch that sets its input hold.
if {[llength $tree_missing]} {
  target sram_clock_advance - ps ">= 0" FAIL [join $tree_missing ", "]
} else {
  set advances {}
  set mean_advances {}
  foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    foreach sram [get_cells -filter "ref_name == $master" *] {
      lassign [plan::sram_inputs $sram] clock_pins data_pins
      set sram_arrival {}
      foreach pin $clock_pins {
        set arrival [clock_arrival $pin fast]
        if {$arrival ne ""} {
          lappend sram_arrival [lindex $arrival 1]
        }
      }
      set flop_arrival {}
      foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[catch {get_property $pin is_register_clock} is_clock] || !$is_clock} continue
        set arrival [clock_arrival $pin fast]
        if {$arrival ne ""} {
          lappend flop_arrival [lindex $arrival 1]
        }
      }
      if {[llength $sram_arrival] == 0 || [llength $flop_arrival] == 0} {
        lappend advances [list "" [get_full_name $sram]]
        continue
      }
      set sram_latest [tcl::mathfunc::max {*}$sram_arrival]
      set flop_mean   [expr {[tcl::mathop::+ {*}$flop_arrival] / [llength $flop_arrival]}]
      lappend advances [list [expr {[tcl::mathfunc::min {*}$flop_arrival] - $sram_latest}] [get_full_name $sram]]
      lappend mean_advances [expr {$flop_mean - $sram_latest}]
    }
  }
  set unmeasured [lsearch -all -inline -index 0 -exact $advances ""]
  if {[llength $advances] == 0} {
    target sram_clock_advance - ps ">= 0" FAIL "no SRAM found"
  } elseif {[llength $unmeasured]} {
    target sram_clock_advance - ps ">= 0" FAIL \
      "[lindex $unmeasured 0 1] has no clock arrival or no flop at its inputs"
  } else {
    set sorted [lsort -real -index 0 $advances]
    set worst  [lindex $sorted 0]
    set mean   [expr {[tcl::mathop::+ {*}$mean_advances] / [llength $mean_advances]}]
    set early  0
    foreach advance $sorted {
      if {[lindex $advance 0] >= 0} {
        incr early
      }
    }
    target sram_clock_advance [format %.1f [lindex $worst 0]] ps ">= 0" [verdict [expr {[lindex $worst 0] >= 0}]] \
      [format "worst %s, %d of %d SRAMs ahead of every driving flop, mean advance on the flops' mean %.1f ps (plan about 30), %s" \
        [lindex $worst 1] $early [llength $sorted] $mean $parasitics]
  }
}

# ------------------------------------------------------------------------------
# Hold buffers and setup margin
# ------------------------------------------------------------------------------

# The resizer names every hold buffer it inserts "hold".
target hold_buffers $hold_buffers buffers report REPORT \
  "[join [lmap {channel count} $channel_holds {string cat "$count in channel $channel"}] {, }], the rest outside the channels"

if {[llength $tree_missing]} {
  target setup_margin_slow - ps "goal 40" FAIL [join $tree_missing ", "]
} else {
  set slack [worst_slack -max -scene slow]
  target setup_margin_slow [format %.1f $slack] ps "goal 40" REPORT \
    "worst setup slack at the slow corner, [file tail $::env(CHECK_SDC)], $parasitics"
}

finish
