# ==============================================================================
# eco_recover.tcl    Threshold recovery on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(PROJECT_DIR)/flow/net_names.tcl
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_ROUND)_before.spef
}

set setup_margin $::env(ECO_RECOVER_SETUP_MARGIN)
set hold_margin  $::env(ECO_RECOVER_HOLD_MARGIN)
set slew_limit   $::env(ECO_RECOVER_SLEW_PS)

# Endpoints near their limit are written out, to be set against sign-off's
# reading of the same database.
proc report_state {label} {
  puts "eco_recover: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  set out [open $::env(RESULTS_DIR)/$::env(ECO_ROUND)_endpoints_$label.tsv w]
  puts $out "check\tcorner\tendpoint\tslack_ps"
  foreach {delay check corner limit} {max setup slow 200 min hold fast 50 min hold slow 50} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $limit] {
      puts $out [join [list $check $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
    }
  }
  close $out
}
report_state before

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# The clock network is every cell that a clock passes, clock gates among
# them, and every driver of a clock net. None of it is touched.
source $::env(PROJECT_DIR)/flow/clock_cells.tcl
set clock_cells [clock_network_cells $block {clk_core clk_reg}]
puts "eco_recover: [dict size $clock_cells] clock network cells kept"

# The port delays are counted from a register chosen when the constraints are
# read. A swap of that register leaves the delays on a pin that no longer
# exists, and the session's port paths are wrong from then on.
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  dict set reference_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
if {[dict size $reference_cells] == 0} {
  error "eco_recover: the constraints chose no reference register"
}
puts "eco_recover: [dict size $reference_cells] port reference registers kept: [dict keys $reference_cells]"

# One step slower: SLVT to LVT, LVT to RVT. The flavors of a cell share one
# layout apart from the implant, so every pin shape and wire stays.
proc slower_master {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
    set other ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    set other ${stem}R
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

set kinds $::env(ECO_RECOVER_KINDS)
set candidates {}
foreach cell [get_cells *] {
  set inst   [sta::sta_to_db_inst $cell]
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [dict exists $clock_cells $name]} continue
  if {[dict exists $reference_cells $name]} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name]} continue
  set kind [expr {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name] ? "register" : "logic"}]
  if {$kind ni $kinds} continue
  if {[slower_master $master_name] eq ""} continue
  dict set candidates $name $cell
}
puts "eco_recover: [dict size $candidates] candidates ($kinds at LVT or SLVT)"

set original {}
dict for {name cell} $candidates {
  dict set original $name [get_property $cell ref_name]
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Worst setup slack over every pin of a cell. A register's data pins count,
# since a slower flavor also lengthens its setup time.
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew over the loads of a cell's outputs, at any corner
proc load_slew {cell} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Cells that drive a path, and the register that ends it
proc path_names {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port]} {
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getName]
  }
  return $names
}

# Hold paths under a margin at either corner, as endpoint, slack and cells.
# A search frees the paths of the one before it, so each is read at once.
proc hold_paths {margin} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_names $path]]
    }
  }
  return $found
}

# Hold endpoints already under the margin may not lose more
set hold_before {}
foreach found [hold_paths $hold_margin] {
  lassign $found endpoint slack
  if {![dict exists $hold_before $endpoint] || $slack < [dict get $hold_before $endpoint]} {
    dict set hold_before $endpoint $slack
  }
}
puts "eco_recover: [dict size $hold_before] hold endpoints under $hold_margin ps before"

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

# Each pass takes every candidate with at least its threshold of setup slack
# over the margin one step slower, then puts back this pass's swaps on every
# path that ends under a margin, until no path does.
set held    {}
set touched {}
foreach threshold $::env(ECO_RECOVER_THRESHOLDS) {
  set swapped {}
  dict for {name cell} $candidates {
    if {[dict exists $held $name]} continue
    set master [get_property $cell ref_name]
    set slower [slower_master $master]
    if {$slower eq ""} continue
    set slack [cell_slack $cell]
    if {$slack eq "" || $slack < $setup_margin + $threshold} continue
    if {[load_slew $cell] > $slew_limit} continue
    dict set swapped $name $master
  }
  dict for {name master} $swapped {
    replace_cell [dict get $candidates $name] [slower_master $master]
  }

  set restored 0
  for {set round 0} {$round < 20} {incr round} {
    set back {}

    # Setup under the margin
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach name [path_names $path] {
        if {[dict exists $swapped $name]} {
          dict set back $name 1
        }
      }
    }

    # Hold under the margin that lost slack
    foreach found [hold_paths $hold_margin] {
      lassign $found endpoint slack names
      if {[dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint]} continue
      foreach name $names {
        if {[dict exists $swapped $name]} {
          dict set back $name 1
        }
      }
    }

    # Slew over the limit
    dict for {name master} $swapped {
      if {![dict exists $back $name] && [load_slew [dict get $candidates $name]] > $slew_limit} {
        dict set back $name 1
      }
    }

    if {[dict size $back] == 0} break
    dict for {name flag} $back {
      replace_cell [dict get $candidates $name] [dict get $swapped $name]
      dict unset swapped $name
      dict set held $name 1
      incr restored
    }
  }
  dict for {name master} $swapped {
    dict set touched $name 1
  }
  puts "eco_recover: threshold $threshold ps, [expr {[dict size $swapped] + $restored}] cells one step slower,\
    $restored put back, [dict size $swapped] kept"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_state after
report_check_types -max_slew -max_capacitance -violators

set counts {}
dict for {name cell} $candidates {
  set now [get_property $cell ref_name]
  if {$now ne [dict get $original $name]} {
    dict incr counts "[regsub {.*_} [dict get $original $name] {}] to [regsub {.*_} $now {}]"
  }
}
dict for {change count} $counts {
  puts "eco_recover: $count cells $change"
}

set flavors {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "eco_recover: [dict size $touched] cells swapped, [dict size $held] held at their flavor,\
  RVT [dict get $flavors R], LVT [dict get $flavors L], SLVT [dict get $flavors SL] of $cells cells\
  (SLVT [format %.2f [expr {100.0 * [dict get $flavors SL] / $cells}]]%)"

# Same places and pin shapes, so the routed wires stand as they are
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_ROUND)_route.sdc
