# ==============================================================================
# clock_report.tcl    Clock tree figures of a database, one corner
# ==============================================================================

source $::env(PROJECT_DIR)/flow/plan.tcl

# The tree stage sources this file with its design loaded and CHECK_ODB unset.
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_ODB)
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 0
  source $::env(PROJECT_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $::env(PROJECT_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]

set srams {}
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  lappend srams {*}[get_cells -filter "ref_name == $master" *]
}

# Early and late rising arrival at a pin, by scene
proc rise_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {[regexp {\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

# Register clock pins behind a gate output, through the buffers below it
proc gated_flops {output} {
  set found {}
  set open [list $output]
  while {[llength $open]} {
    set pin  [lindex $open end]
    set open [lrange $open 0 end-1]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
        lappend open [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend found $load
      }
    }
  }
  return $found
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

foreach scene $::env(CORNERS) {
  set kind [expr {$scene eq "slow" ? "late" : "early"}]
  set index [expr {$kind eq "late" ? 2 : 1}]

  # ----------------------------------------------------------------------------
  # Port registers
  # ----------------------------------------------------------------------------

  set values {}
  dict for {name pin} [plan::port_registers] {
    set arrival [rise_arrival $pin $scene]
    if {$arrival eq "" || [lindex $arrival 0] ne "clk_core"} continue
    lappend values [list [lindex $arrival $index] $name]
  }
  set values [lsort -real -index 0 $values]
  puts [format "clock_report: %s port skew clk_core %.1f ps, %d registers, %s %.1f to %.1f ps, latest %s" \
    $scene [expr {[lindex $values end 0] - [lindex $values 0 0]}] [llength $values] $kind \
    [lindex $values 0 0] [lindex $values end 0] [lindex $values end 1]]

  # ----------------------------------------------------------------------------
  # Clock pins: slew and arrival by kind of sink
  # ----------------------------------------------------------------------------

  set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend sinks [list flop $pin]
  }
  foreach pin [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"] {
    lappend sinks [list gate $pin]
  }
  foreach sram $srams {
    foreach pin [lindex [plan::sram_inputs $sram] 0] {
      lappend sinks [list sram $pin]
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set over_kinds {}
  set arrivals {}
  foreach sink $sinks {
    lassign $sink kind_name pin
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60} {
      incr over
      dict incr over_kinds $kind_name
    }
    set arrival [rise_arrival $pin $scene]
    if {$arrival eq "" || [lindex $arrival 0] ne "clk_core"} continue
    dict lappend arrivals $kind_name [lindex $arrival $index]
  }
  puts [format "clock_report: %s clock slew max %.1f ps at %s, %d clock pins over 60 ps of %d (%s)" \
    $scene $worst_slew $worst_pin $over [llength $sinks] [join [dict keys $over_kinds] {, }]]
  dict for {kind_name list} $arrivals {
    puts [format "clock_report: %s clk_core %s clock pins %d, %s arrival min %.1f, median %.1f, max %.1f ps" \
      $scene $kind_name [llength $list] $kind [tcl::mathfunc::min {*}$list] [percentile $list 0.5] \
      [tcl::mathfunc::max {*}$list]]
  }

  # ----------------------------------------------------------------------------
  # Clock gating checks
  # ----------------------------------------------------------------------------

  # A gate's check loses the time from its clock pin to its flops' clock pins.
  set gating {}
  set losses {}
  foreach cell $gate_cells {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    lappend gating [list [get_property $enable slack_max] [get_full_name $cell]]
    set gate_arrival [rise_arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] $scene]
    set flops [gated_flops [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    set flop_arrivals {}
    foreach pin $flops {
      set arrival [rise_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend flop_arrivals [lindex $arrival $index]
      }
    }
    if {$gate_arrival ne "" && [llength $flop_arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
      lappend losses [expr {$mean - [lindex $gate_arrival $index]}]
    }
  }
  set gating [lsort -real -index 0 $gating]
  puts [format "clock_report: %s gating check worst slack %.1f ps at %s, %d gates; gate clock pin to the mean of its flops median %.1f, max %.1f ps" \
    $scene [lindex $gating 0 0] [lindex $gating 0 1] [llength $gating] \
    [percentile $losses 0.5] [tcl::mathfunc::max {*}$losses]]

  # ----------------------------------------------------------------------------
  # SRAM clocks against their driving flops
  # ----------------------------------------------------------------------------

  set advances {}
  foreach sram $srams {
    lassign [plan::sram_inputs $sram] clock_pins data_pins
    set sram_arrival {}
    foreach pin $clock_pins {
      set arrival [rise_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend sram_arrival [lindex $arrival $index]
      }
    }
    set flop_arrival {}
    foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
      if {[catch {get_property $pin is_register_clock} is_clock] || !$is_clock} continue
      if {$pin in $clock_pins} continue
      set arrival [rise_arrival $pin $scene]
      if {$arrival ne ""} {
        lappend flop_arrival [lindex $arrival $index]
      }
    }
    if {[llength $sram_arrival] == 0 || [llength $flop_arrival] == 0} {
      puts "clock_report: $scene [get_full_name $sram] has no clock arrival or no driving flop"
      continue
    }
    lappend advances [list [expr {[tcl::mathfunc::min {*}$flop_arrival] - [tcl::mathfunc::max {*}$sram_arrival]}] \
      [expr {[tcl::mathop::+ {*}$flop_arrival] / [llength $flop_arrival] - [tcl::mathfunc::max {*}$sram_arrival]}] \
      [get_full_name $sram]]
  }
  set advances [lsort -real -index 0 $advances]
  set ahead 0
  foreach advance $advances {
    if {[lindex $advance 0] >= 0} {
      incr ahead
    }
  }
  puts [format "clock_report: %s SRAM advance on the earliest driving flop worst %.1f ps at %s, %d of %d ahead, mean advance on the flops' mean %.1f ps" \
    $scene [lindex $advances 0 0] [lindex $advances 0 2] $ahead [llength $advances] \
    [expr {[tcl::mathop::+ {*}[lmap advance $advances {lindex $advance 1}]] / [llength $advances]}]]

  # ----------------------------------------------------------------------------
  # Slack
  # ----------------------------------------------------------------------------

  puts [format "clock_report: %s setup WNS %.1f ps, TNS %.1f ps, flop endpoints and gates alike" \
    $scene [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3]]
  puts [format "clock_report: %s hold WNS %.1f ps, TNS %.1f ps" \
    $scene [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
}

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set hold_buffers 0
set clock_buffers 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $master]} {
    incr hold_buffers
  }
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
puts "clock_report: hold buffers $hold_buffers, clock buffers $clock_buffers, clock gates $gates"
