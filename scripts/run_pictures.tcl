# ==============================================================================
# run_pictures.tcl    Placement, congestion and clock data for run pictures
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set part $::env(PICTURE_PART)
set data $::env(PICTURE_DATA)
if {$part ni {placement congestion clock}} {
  puts "run_pictures: no such part $part"
  exit 1
}

proc emit_box {out kind box args} {
  puts $out [join [list $kind {*}$args [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Die, core, macros and their signal pins
proc emit_frame {out block} {
  puts $out "dbu [$block getDbUnitsPerMicron]"
  emit_box $out die [$block getDieArea]
  emit_box $out core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    emit_box $out macro [$inst getBBox] [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      emit_box $out macro_pin [$iterm getBBox]
    }
  }
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every cell goes out with its signal nets, so that cells whose names lost the
# hierarchy in synthesis can take the unit of their neighbours. Nets of more
# than 32 pins (resets, enables, scan) would tie every unit together.
if {$part eq "placement"} {
  read_db $::env(PICTURE_ODB)
  set block [ord::get_db_block]
  set out [open $data w]
  emit_frame $out $block

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAP|DECAP|FILLER)} $name]} continue
    if {[string match ICG* $name]} {
      set kind gate
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && [clock_input $inst]} {
      set kind clock
    } elseif {[regexp {^(hold|eco_hold)} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
      set kind hold
    } else {
      set kind cell
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      lappend nets [$net getId]
    }
    set box [$inst getBBox]
    puts $out [join [list inst $kind [$inst getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$nets]]
  }
  puts $out end
  close $out
}

# ------------------------------------------------------------------------------
# Global-route congestion
# ------------------------------------------------------------------------------

# The global router stores its map in the database, per gcell and layer. Its
# usage counts the tracks that blockages, straps and the layer adjustment
# take as well as the wires.
if {$part eq "congestion"} {
  read_db $::env(PICTURE_ODB)
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} {
    puts "run_pictures: $::env(PICTURE_ODB) holds no global route"
    exit 1
  }
  set out [open $data w]
  emit_frame $out $block

  set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set tech [ord::get_db_tech]
  set low  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} continue
    set capacity 0.0
    set usage    0.0
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      for {set row 0} {$row < [llength $ys] - 1} {incr row} {
        set gcell_capacity [$grid getCapacity $layer $column $row]
        set gcell_usage    [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $gcell_capacity}]
        set usage    [expr {$usage + $gcell_usage}]
        puts $out [join [list gcell [$layer getName] \
          [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1] \
          $gcell_capacity $gcell_usage]]
      }
    }
    puts [format "run_pictures: %s capacity %.0f usage %.0f tracks" [$layer getName] $capacity $usage]
  }
  puts $out end
  close $out
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Only the slow corner takes the SPEF, so the fast corner carries no
# parasitics and is never reported.
if {$part eq "clock"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(PICTURE_ODB)
  source $::env(LAYER_PARASITICS_FILE)
  read_spef -corner slow $::env(PICTURE_SPEF)

  # Port delays count from the mean clock arrival, so the constraints are
  # read again once the clocks are propagated.
  set ::clock_tree_built 0
  source $::env(PICTURE_SDC)
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source $::env(PICTURE_SDC)
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  set out [open $data w]
  emit_frame $out $block

  # Clock gate that drives a leaf net through buffers and inverters, if any
  set gates {}
  proc gate_of {leaf} {
    if {[dict exists $::gates [$leaf getId]]} {
      return [dict get $::gates [$leaf getId]]
    }
    set gate [trace_gate $leaf]
    dict set ::gates [$leaf getId] $gate
    return $gate
  }

  proc trace_gate {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} {
        return -
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return [$driver getName]
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return -
      }
      set net "NULL"
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    }
    return -
  }

  set sinks 0
  set missing 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      set kind flop
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      sta::redirect_string_begin
      report_arrival -scene slow $pin
      set text [sta::redirect_string_end]
      if {![regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
        incr missing
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      puts $out [join [list sink $kind $clock $x $y $early $late [gate_of [$iterm getNet]] [$inst getName]]]
      incr sinks
    }
  }
  puts $out end
  close $out
  puts "run_pictures: $sinks clock sinks, $missing without an arrival"
  if {$missing} {
    exit 1
  }
}
