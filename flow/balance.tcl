# ==============================================================================
# balance.tcl    Port registers and SRAM clocks moved up the tree
# ==============================================================================

source [file join $::env(PROJECT_DIR) flow plan.tcl]

# The tree builder balances gated branches coarsely. On run C the gated AXI
# skid buffers reached their port registers 45 ps after the rest, while five
# SRAMs were clocked after the gated flops that drive them. The clock pin of a
# late gate, or of an SRAM clock buffer, moves here to the net that feeds its
# tree buffer, one level up.

set balance_window 10.0
set balance_rounds 4
set sram_advance   20.0

proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {[regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
    return [expr {$scene eq "slow" ? $late : $early}]
  }
  return ""
}

proc tree_buffer {net} {
  set driver [clock_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Moves a pin one tree level up and returns the move, or "" at the root
proc move_up {iterm} {
  set net    [$iterm getNet]
  set buffer [tree_buffer $net]
  if {$buffer eq ""} {
    return ""
  }
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  return [list $iterm $net]
}

proc take_back {moves} {
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
}

# The clock pin of the gate above a late register, or "" where no gate is on
# the way to the root. A register itself stays on its leaf: moved up, it took a
# long wire from a tree buffer far away and came out later than before.
proc mover {clock_iterm} {
  set net [$clock_iterm getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ------------------------------------------------------------------------------
# Port registers of clk_core
# ------------------------------------------------------------------------------

set port_clock_pins {}
dict for {name clock_pin} [plan::port_registers] {
  if {[get_name [get_property $clock_pin clocks]] eq "clk_core"} {
    dict set port_clock_pins $name $clock_pin
  }
}

proc port_spread {pins} {
  set values {}
  dict for {name pin} $pins {
    set value [arrival $pin slow]
    if {$value ne ""} {
      lappend values [list $value $name $pin]
    }
  }
  set values [lsort -real -index 0 $values]
  set median [lindex $values [expr {[llength $values] / 2}] 0]
  set spread [expr {[lindex $values end 0] - [lindex $values 0 0]}]
  return [list $spread $median $values]
}

lassign [port_spread $port_clock_pins] spread reference values
puts [format "balance: %d port registers, spread %.1f ps, median %.1f ps (slow)" \
  [dict size $port_clock_pins] $spread $reference]

# The median before any move stays the reference, and a move that takes any
# port register more than the window below it is taken back.
for {set round 0} {$round < $balance_rounds} {incr round} {
  set movers {}
  foreach value $values {
    lassign $value late name pin
    if {$late <= $reference + $balance_window} continue
    set iterm [mover [sta::sta_to_db_pin $pin]]
    if {$iterm ne ""} {
      dict set movers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
  set moves {}
  dict for {key iterm} $movers {
    set move [move_up $iterm]
    if {$move ne ""} {
      dict set moves $key $move
    }
  }
  if {[dict size $moves] == 0} break
  estimate_parasitics -placement

  set undone {}
  foreach value [lindex [port_spread $port_clock_pins] 2] {
    lassign $value early name pin
    if {$early >= $reference - $balance_window} continue
    set iterm [mover [sta::sta_to_db_pin $pin]]
    if {$iterm eq ""} continue
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $moves $key]} {
      dict set undone $key [dict get $moves $key]
    }
  }
  take_back [dict values $undone]
  estimate_parasitics -placement
  lassign [port_spread $port_clock_pins] spread median values
  puts [format "balance: round %d, %d pins up a level, %d taken back, spread %.1f ps, median %.1f ps" \
    $round [dict size $moves] [dict size $undone] $spread $median]
  if {[dict size $moves] == [dict size $undone]} break
}

# ------------------------------------------------------------------------------
# SRAM clocks ahead of their driving flops
# ------------------------------------------------------------------------------

# Each SRAM clock buffer moves up while the SRAM is clocked less than
# sram_advance ahead of the earliest flop that drives it, at the fast corner.
proc sram_lead {sram} {
  lassign [plan::sram_inputs $sram] clock_pins data_pins
  set flops {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[catch {get_property $pin is_register_clock} is_clock] || !$is_clock} continue
    set value [arrival $pin fast]
    if {$value ne ""} {
      lappend flops $value
    }
  }
  set clocks {}
  foreach pin $clock_pins {
    set value [arrival $pin fast]
    if {$value ne ""} {
      lappend clocks $value
    }
  }
  if {[llength $clocks] == 0 || [llength $flops] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathfunc::min {*}$flops] - [tcl::mathfunc::max {*}$clocks]}] $clock_pins]
}

set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}
set srams {}
foreach master [dict keys $sram_masters] {
  lappend srams {*}[get_cells -filter "ref_name == $master" *]
}
# A move that gains the SRAM less than 5 ps is taken back, and that SRAM is
# left where it is.
set settled {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set moves {}
  set worst ""
  foreach sram $srams {
    set name [get_full_name $sram]
    if {[dict exists $settled $name]} continue
    set lead [sram_lead $sram]
    if {$lead eq ""} continue
    lassign $lead advance clock_pins
    if {$worst eq "" || $advance < $worst} {
      set worst $advance
    }
    if {$advance >= $sram_advance} continue
    set sram_moves {}
    foreach clock_pin $clock_pins {
      set buffer [tree_buffer [[sta::sta_to_db_pin $clock_pin] getNet]]
      if {$buffer eq ""} continue
      set move [move_up [$buffer findITerm A]]
      if {$move ne ""} {
        lappend sram_moves $move
      }
    }
    if {[llength $sram_moves]} {
      dict set moves $name [list $sram $advance $sram_moves]
    }
  }
  puts [format "balance: SRAM round %d, worst advance %.1f ps, %d SRAM clock buffers up a level" \
    $round $worst [dict size $moves]]
  if {[dict size $moves] == 0} break
  estimate_parasitics -placement
  set undone 0
  dict for {name entry} $moves {
    lassign $entry sram advance sram_moves
    lassign [sram_lead $sram] now
    if {$now eq "" || $now < $advance + 5.0} {
      take_back $sram_moves
      dict set settled $name 1
      incr undone
    }
  }
  if {$undone} {
    puts "balance: SRAM round $round, $undone moves taken back"
    estimate_parasitics -placement
  }
}

lassign [port_spread $port_clock_pins] spread median
puts [format "balance: port registers after the SRAM moves, spread %.1f ps, median %.1f ps" $spread $median]

# ------------------------------------------------------------------------------
# Tree buffers left without a load
# ------------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
  if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr removed
}
puts "balance: $removed tree buffers without a load removed"

# The estimate must follow the removed nets, or repair stops with EST-0104.
estimate_parasitics -placement
