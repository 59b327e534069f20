# ==============================================================================
# outline.tcl    Die and core from the synthesized netlist
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Area of the scan netlist
# ------------------------------------------------------------------------------

# Flops are counted as the SDFH cells that replace them at the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[plan::microns $block [$master getWidth]] * [plan::microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

set core_area   [expr {($cell_area + $macro_area) / $plan::utilization}]
set core_height [expr {sqrt($core_area / $plan::aspect)}]
set core_width  [expr {$plan::aspect * $core_height}]

# The width is whole bank columns and channels, the height whole row groups.
set banks    [llength [plan::instances_of $block fakeram_256x128]]
set channels [plan::channel_count $banks]
set channel_width [plan::snap [expr {($core_width - $banks * $plan::column_width) / $channels}] $plan::site_width]
set core_width    [expr {$banks * $plan::column_width + $channels * $channel_width}]
set core_height   [plan::snap [expr {$core_area / $core_width}] $plan::row_grid]

puts [format "outline: this netlist alone would give core %.3f x %.3f um, channel %.3f um" \
  $core_width $core_height $channel_width]
set channel_width $plan::frozen_channel
set core_width    [expr {$banks * $plan::column_width + $channels * $channel_width}]
set core_height   $plan::frozen_height

set margin $plan::core_margin
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, %d banks" $cell_area $macro_area $banks]
puts [format "outline: core %.3f x %.3f um, channel %.3f um, utilization %.1f%%" \
  $core_width $core_height $channel_width \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
