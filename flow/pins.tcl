# ==============================================================================
# pins.tcl    Pin edges and spans
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set core    [$block getCoreArea]
set core_lx [plan::microns $block [$core xMin]]
set core_ux [plan::microns $block [$core xMax]]
set core_uy [plan::microns $block [$core yMax]]

# The north band starts above the tallest macro of the bank columns.
set band_ly 0.0
foreach inst [plan::instances_of $block fakeram7_128x64] {
  set band_ly [expr {max($band_ly, [plan::microns $block [[$inst getBBox] yMax]])}]
}
set span_ly [expr {$band_ly + $plan::pin_margin}]
set span_uy [expr {$core_uy - $plan::pin_margin}]
set middle  [expr {($span_ly + $span_uy) / 2}]

# ------------------------------------------------------------------------------
# West: command processor side
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:[expr {$middle - 1}]-[expr {$middle + 1}] -pin_names clk_core
set_io_pin_constraint -region left:$span_ly-$span_uy -pin_names \
  [port_names $block {clone_req_* clone_cpl_* reg_* clk_reg rst_core_n rst_reg_n scan_en scan_in*}]

# ------------------------------------------------------------------------------
# North: AXI4 master, centred
# ------------------------------------------------------------------------------

set axi_names [port_names $block axi_*]
set axi_span  [expr {[llength $axi_names] * 4 * 0.048}]
set centre    [expr {($core_lx + $core_ux) / 2}]
set_io_pin_constraint -region top:[expr {$centre - $axi_span / 2}]-[expr {$centre + $axi_span / 2}] \
  -pin_names $axi_names

# ------------------------------------------------------------------------------
# East: copy DMA side
# ------------------------------------------------------------------------------

set_io_pin_constraint -region right:$span_ly-$span_uy -pin_names [port_names $block {copy_* scan_out*}]
