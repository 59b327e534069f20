# ==============================================================================
# plan.tcl    Floorplan figures and macro queries
# ==============================================================================

namespace eval plan {

  # ----------------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------------

  variable utilization     0.52
  variable aspect          1.5      ;# core width over height
  variable core_margin     2.16     ;# die edge to core, on the row and M4 grids
  variable site_width      0.054
  variable row_height      0.27
  variable row_grid        2.16     ;# rows and M4 tracks line up every 2.16 um

  # The outline was set from the scan netlist at RTL freeze (commit 460d63f)
  # and holds for both revisions, whatever later synthesis settings give.
  variable frozen_channel  76.626   ;# bank channel width
  variable frozen_height   220.320  ;# core height

  # ----------------------------------------------------------------------------
  # Bank columns and north band
  # ----------------------------------------------------------------------------

  variable column_width    16.74    ;# 16.72 um SRAM rounded up to whole sites
  variable tag_gap         2.016    ;# data SRAM to tag SRAM, on the M4 grid
  variable row_halo        2.0      ;# rows cut around every macro
  variable walker_gap      12.96    ;# walker logic to the east of each walker SRAM
  variable walker_west     34.56    ;# west core edge to the first walker SRAM
  variable queue_inset     10.8     ;# core edge to a queue SRAM, for pin escape
  variable pin_margin      4.32     ;# band edge to the first pin

  # ----------------------------------------------------------------------------
  # Routing and power layers
  # ----------------------------------------------------------------------------

  variable top_signal_layer  M7
  variable reserved_layer    M7
  variable reserved_period   3      ;# every third M7 track belongs to the top
  variable reserved_phase    0      ;# track index 0 is the first reserved one
  variable reserved_width    0.032  ;# one minimum-width wire on each reserved track

  # ----------------------------------------------------------------------------
  # Queries
  # ----------------------------------------------------------------------------

  proc microns {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
  }

  proc instances_of {block master_name {pattern *}} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {![string match $pattern [$inst getName]]} continue
      lappend found $inst
    }
    return $found
  }

  # Bank number from the instance name of a bank's SRAM
  proc bank_of {inst} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      error "no bank number in [$inst getName]"
    }
    return $bank
  }

  proc bank_srams {block master_name} {
    set by_bank {}
    foreach inst [instances_of $block $master_name] {
      dict set by_bank [bank_of $inst] $inst
    }
    return [lsort -integer -stride 2 -index 0 $by_bank]
  }

  proc channel_count {banks} {
    return [expr {($banks + 1) / 2}]
  }

  # Bank columns, west to east, pins facing the channel of their pair
  proc column_x {core_lx bank channel_width} {
    variable column_width
    set pair [expr {$bank / 2}]
    set x [expr {$core_lx + $pair * (2 * $column_width + $channel_width)}]
    if {$bank % 2} {
      return [list [format %.3f [expr {$x + $column_width + $channel_width}]] R0]
    }
    return [list [format %.3f $x] MY]
  }

  proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
  }

  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  # Registers at the interface ports, by name, with their clock pins. Scan
  # ports are off in functional mode, and each reset feeds only its own
  # synchronizer.
  variable port_patterns {clone_req_* clone_cpl_* axi_* copy_* reg_*}

  proc port_registers {} {
    variable port_patterns
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
      dict set registers [get_full_name $cell] $cell
    }
    set inputs  [get_ports -filter "direction == input" $port_patterns]
    set outputs [get_ports -filter "direction == output" $port_patterns]
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to $outputs -startpoints_only -flat]] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        dict set found $name [get_pins -of_objects $cell -filter is_register_clock]
      }
    }
    return $found
  }

  # Clock pins and other inputs of an SRAM
  proc sram_inputs {sram} {
    set clock_pins {}
    set data_pins  {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[string match *clk [get_property $pin lib_pin_name]]} {
        lappend clock_pins $pin
      } else {
        lappend data_pins $pin
      }
    }
    return [list $clock_pins $data_pins]
  }
}
