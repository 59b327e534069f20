# ==============================================================================
# floorplan.tcl    Macro placement by data flow
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

set core    [$block getCoreArea]
set core_lx [plan::microns $block [$core xMin]]
set core_ly [plan::microns $block [$core yMin]]
set core_ux [plan::microns $block [$core xMax]]
set core_uy [plan::microns $block [$core yMax]]

proc at {x y} {
  return [list [format %.3f $x] [format %.3f $y]]
}

proc master_size {block name} {
  set master [[ord::get_db] findMaster $name]
  return [list [plan::microns $block [$master getWidth]] [plan::microns $block [$master getHeight]]]
}

# ------------------------------------------------------------------------------
# Bank columns on the south edge
# ------------------------------------------------------------------------------

set data_srams [plan::bank_srams $block fakeram_256x128]
set tag_srams  [plan::bank_srams $block fakeram7_128x64]
set banks      [dict size $data_srams]
set channels   [plan::channel_count $banks]
set channel_width [expr {($core_ux - $core_lx - $banks * $plan::column_width) / $channels}]

lassign [master_size $block fakeram_256x128] data_width data_height
lassign [master_size $block fakeram7_128x64] tag_width tag_height
set tag_y [expr {$core_ly + $data_height + $plan::tag_gap}]

dict for {bank data} $data_srams {
  lassign [plan::column_x $core_lx $bank $channel_width] x orientation
  place_macro -macro_name [$data getName] -location [at $x $core_ly] -orientation $orientation -exact
  place_macro -macro_name [[dict get $tag_srams $bank] getName] -location [at $x $tag_y] -orientation $orientation -exact
}

set band_ly [expr {$tag_y + $tag_height}]
puts [format "floorplan: %d bank columns, channel %.3f um, north band %.3f um" \
  $banks $channel_width [expr {$core_uy - $band_ly}]]

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------

# Walker SRAMs against the north edge at the north-west, pins east
lassign [master_size $block fakeram_256x64] walker_width walker_height
set x [expr {$core_lx + $plan::walker_west}]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [plan::instances_of $block fakeram_256x64 *u_extent_walker*]] {
  place_macro -macro_name [$sram getName] -location [at $x [expr {$core_uy - $walker_height}]] \
    -orientation MY -exact
  set x [expr {$x + $plan::column_width + $plan::walker_gap}]
}

# Queue SRAMs at the middle of the band: intake on the west edge, copy queue on the east
lassign [master_size $block fakeregfile_64x64] queue_width queue_height
set queue_y [plan::snap_down [expr {($band_ly + $core_uy - $queue_height) / 2}] 0.048]
place_macro -macro_name [[plan::instances_of $block fakeregfile_64x64 *u_intake*] getName] \
  -location [at [expr {$core_lx + $plan::queue_inset}] $queue_y] -orientation MY -exact
place_macro -macro_name [[plan::instances_of $block fakeregfile_64x64 *u_copy_queue*] getName] \
  -location [at [plan::snap_down [expr {$core_ux - $plan::queue_inset - $queue_width}] $plan::site_width] $queue_y] -orientation R0 -exact
