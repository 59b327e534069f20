# ==============================================================================
# clock.tcl    Designed clk_core tree, built ahead of the tree builder
# ==============================================================================

source [file join $::env(PROJECT_DIR) flow plan.tcl]

# ORFS sources this file inside a procedure, and the procedures below, and
# balance.tcl, read these.
global tree_cells macro_boxes cell_delay wire_r wire_c dbu slew_limit \
       group_flops group_spread group_load flop_pin_cap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------------

set tree_buffer   BUFx12_ASAP7_75t_L
set group_flops   16       ;# flops on one clock gate or branch buffer
set group_spread  20.0     ;# um, longer side of a group's bounding box
set group_load    14.0     ;# fF of flop pins and wire on one group
set leaf_loads    10       ;# gates and branch buffers on one leaf buffer
set trunk_span    40.0     ;# um of net above which a trunk net gets the double rule

# Each gate, branch buffer and leaf buffer is sized so that its delay meets
# a target, since a gate over two flops switches about 15 ps before one over
# sixteen. Branch buffers stand in for a gate above ungated flops, and the
# delay cells (HB) serve the smallest of them.
set gate_masters   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                    ICGx5_ASAP7_75t_L}
set branch_masters {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set leaf_masters   {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set group_delay    38.0    ;# ps at the slow corner, gate or branch buffer
set slew_limit     40.0    ;# ps at the slow corner, at a driver's output
set leaf_slew      30.0    ;# the same at a leaf, whose slew slows its gates

# Slow-corner delay and output transition of each cell, as intercept (ps) and
# slope (ps/fF) fitted to the Liberty tables at 20 ps input slew up to 30 fF,
# and its input capacitance (fF)
set cell_delay {
  ICGx1_ASAP7_75t_L   {14.2 5.09 2.14  4.7 11.43}
  ICGx2_ASAP7_75t_L   {16.5 2.58 2.13  4.8  5.71}
  ICGx3_ASAP7_75t_L   {18.9 1.76 2.13  6.2  3.77}
  ICGx4_ASAP7_75t_L   {20.6 1.37 2.13  7.0  2.81}
  ICGx5_ASAP7_75t_L   {22.6 1.15 2.13  8.2  2.26}
  HB1xp67_ASAP7_75t_L {19.4 7.62 0.31  5.7 17.13}
  HB2xp67_ASAP7_75t_L {30.3 7.69 0.47  8.4 17.04}
  HB3xp67_ASAP7_75t_L {42.0 7.78 0.59 11.7 16.95}
  HB4xp67_ASAP7_75t_L {54.8 7.90 0.71 15.1 16.89}
  BUFx2_ASAP7_75t_L   {20.1 2.58 0.52  5.4  5.70}
  BUFx3_ASAP7_75t_L   {19.1 1.75 0.61  5.9  3.79}
  BUFx4_ASAP7_75t_L   {27.1 1.38 0.53  9.3  2.81}
  BUFx4f_ASAP7_75t_L  {18.9 1.32 0.98  5.5  2.85}
  BUFx5_ASAP7_75t_L   {23.9 1.12 0.61  8.3  2.26}
  BUFx6f_ASAP7_75t_L  {18.0 0.91 1.16  5.7  1.90}
  BUFx8_ASAP7_75t_L   {25.3 0.74 0.82  9.2  1.44}
  BUFx10_ASAP7_75t_L  {22.8 0.61 1.16  8.2  1.17}
  BUFx12_ASAP7_75t_L  {24.7 0.55 1.16  9.4  1.00}
  BUFx16f_ASAP7_75t_L {20.8 0.40 2.26  7.3  0.80}
}
set flop_pin_cap  0.46

# Clock wires are estimated at M5's values (setup.tcl), in kohm/um and fF/um
set wire_r 0.0193
set wire_c 0.1716

# Level of the trunk buffers that feed the SRAM clock buffers, counted from
# the leaves. An SRAM then sees the edge about a leaf and a gate ahead of its
# flops. Fed one level lower, 5 of 17 SRAMs at the fast corner were clocked
# after one of their driving flops.
set sram_level    2

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Items are {x y payload}. A group is halved at its median across its longer
# side until it holds at most count items and that side is at most spread.
proc clusters {items count spread} {
  set done {}
  set open [list $items]
  while {[llength $open]} {
    set items [lindex $open end]
    set open  [lrange $open 0 end-1]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && max($dx, $dy) <= $spread} {
      lappend done $items
      continue
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half   [expr {[llength $sorted] / 2}]
    lappend open [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc flop_load {group} {
  return [expr {[llength $group] * $::flop_pin_cap + $::wire_c * [net_wire $group]}]
}

# Groups of flops {x y pin} for one gate or branch buffer, split further at
# the median while their load exceeds group_load
proc flop_groups {items} {
  set done {}
  set open [clusters $items $::group_flops [expr {$::group_spread * $::dbu}]]
  while {[llength $open]} {
    set group [lindex $open end]
    set open  [lrange $open 0 end-1]
    if {[llength $group] == 1 || [flop_load $group] <= $::group_load} {
      lappend done $group
      continue
    }
    lappend open {*}[clusters $group [expr {([llength $group] + 1) / 2}] 1e12]
  }
  return $done
}

proc cell_delay {master load} {
  lassign [dict get $::cell_delay $master] intercept slope
  return [expr {$intercept + $slope * $load}]
}

proc input_cap {master} {
  return [lindex [dict get $::cell_delay $master] 2]
}

proc cell_slew {master load} {
  lassign [dict get $::cell_delay $master] - - - intercept slope
  return [expr {$intercept + $slope * $load}]
}

# The master whose delay into load comes nearest to target, among those whose
# output slew stays within the limit, or else the strongest
proc pick {masters load target {limit ""}} {
  if {$limit eq ""} {
    set limit $::slew_limit
  }
  set best ""
  set best_error ""
  foreach master $masters {
    if {[cell_slew $master $load] > $limit} continue
    set error [expr {abs([cell_delay $master $load] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best [lindex $masters end]
  }
  return $best
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

# Wire of a net over items {x y ...}, taken as 1.2 times its half perimeter
proc net_wire {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {1.2 * [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}

proc manhattan {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Delay of a wire of length um into a load of cap fF
proc wire_delay {length cap} {
  return [expr {$::wire_r * $length * ($::wire_c * $length / 2 + $cap)}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A point inside a macro or its halo moves to the nearest free edge
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {3 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_spot {xy} {
  lassign $xy x y
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                    [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc place_cell {master_name name xy} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [free_spot $xy] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# Moves input pins onto the output net of a new buffer
proc drive {master_name name xy pins} {
  set buffer [place_cell $master_name $name $xy]
  set net    [clock_net $name]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $buffer
}

# ------------------------------------------------------------------------------
# SRAM clock pins held out
# ------------------------------------------------------------------------------

# SRAM clock pins rejoin the tree at the end, once the trunk is placed.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held out of the tree"

# ------------------------------------------------------------------------------
# Sinks of clk_core
# ------------------------------------------------------------------------------

set tree_cells {}
set root_net [[$block findBTerm clk_core] getNet]

set port_flops {}
dict for {name pin} [plan::port_registers] {
  dict set port_flops [[sta::sta_to_db_pin $pin] getInst] 1
}

set gates {}
set free_flops {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    set port [dict exists $port_flops $inst]
    dict lappend free_flops $port [list {*}[center $inst] $iterm]
  }
}

# ------------------------------------------------------------------------------
# Clock gates at their flops
# ------------------------------------------------------------------------------

# Port registers get gates of their own, so that their leaves can be kept
# apart from the rest of the tree.
set branches {}
set gate_count 0
set copies 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} continue
    dict lappend sinks [dict exists $port_flops $inst] [list {*}[center $inst] $iterm]
  }
  set groups {}
  dict for {port items} $sinks {
    foreach group [flop_groups $items] {
      lappend groups [list $port $group]
    }
  }

  set enable [[$gate findITerm ENA] getNet]
  set test   [[$gate findITerm SE] getNet]
  set part 0
  foreach entry $groups {
    lassign $entry port group
    set load [flop_load $group]
    set master_name [pick $gate_masters $load $group_delay]
    set master [[ord::get_db] findMaster $master_name]
    if {$part == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_part$part"]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      [$copy findITerm CLK] connect $root_net
      set net [clock_net "[$gclk getName]_part$part"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    lassign [centroid $group] x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend branches [list $x $y [$copy findITerm CLK] $port \
      [cell_delay $master_name $load] [input_cap $master_name]]
    incr part
    incr gate_count
  }
}
puts "clock: [llength $gates] clock gates, $copies copies, $gate_count gates in all"

# ------------------------------------------------------------------------------
# Branch buffers over ungated flops
# ------------------------------------------------------------------------------

set branch_count 0
dict for {port items} $free_flops {
  foreach group [flop_groups $items] {
    set xy [centroid $group]
    set load [flop_load $group]
    set master [pick $branch_masters $load $group_delay]
    set buffer [drive $master clock_branch_$branch_count $xy [lmap item $group {lindex $item 2}]]
    [$buffer findITerm A] connect $root_net
    lappend branches [list {*}$xy [$buffer findITerm A] $port [cell_delay $master $load] [input_cap $master]]
    incr branch_count
  }
}
puts "clock: $branch_count branch buffers over [tcl::mathop::+ {*}[lmap {port items} $free_flops {llength $items}]] ungated flops"

# Gates and branch buffers are legalized before the trunk is built over
# them. Legalized only at the end, the tree's cells moved far enough in the
# dense rows to add 18 ps of skew at the port registers.
detailed_placement
set branches [lmap branch $branches {
  lreplace $branch 0 1 {*}[center [[lindex $branch 2] getInst]]
}]

# ------------------------------------------------------------------------------
# Leaves and trunk
# ------------------------------------------------------------------------------

# The trunk is a binary tree of buffers. Every split halves the loads at their
# median, so that every leaf lies at the same depth. A trunk buffer with two
# loads stands on the line between them where both reach their sinks at the
# same time by the delay model above (a zero-skew merge), and otherwise at the
# centroid of its loads. Port registers keep leaves of their own below the
# last split.
set depth 0
while {[llength $branches] > $leaf_loads << $depth} {
  incr depth
}

proc halves {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Position of a buffer over loads {x y pin delay cap}, the capacitance that
# it drives, and the mean delay from its output to the sinks
proc spot {loads} {
  global wire_r wire_c
  if {[llength $loads] == 2} {
    lassign $loads first second
    lassign $first  first_x  first_y  - first_delay  first_cap
    lassign $second second_x second_y - second_delay second_cap
    set length [manhattan $first $second]
    if {$length > 0} {
      set share [expr {($second_delay - $first_delay + $wire_r * $wire_c * $length * $length / 2 + \
                        $wire_r * $length * $second_cap) / \
                       ($wire_r * ($wire_c * $length + $first_cap + $second_cap))}]
      set fraction [expr {min(max($share, 0.0), $length) / $length}]
    } else {
      set fraction 0.5
    }
    set xy [list [expr {round($first_x + $fraction * ($second_x - $first_x))}] \
                 [expr {round($first_y + $fraction * ($second_y - $first_y))}]]
    set wire $length
  } else {
    set xy [centroid $loads]
    set wire [net_wire $loads]
  }
  set cap [expr {$wire_c * $wire}]
  set delay 0.0
  foreach load $loads {
    set cap [expr {$cap + [lindex $load 4]}]
    set delay [expr {$delay + [wire_delay [manhattan $xy $load] [lindex $load 4]] + [lindex $load 3]}]
  }
  return [list $xy $cap [expr {$delay / [llength $loads]}]]
}

# Groups of items {x y pin port delay cap} below each tree buffer of the
# lowest level, split at the median down to the leaves
proc leaf_groups {items level} {
  if {$level == 0} {
    return [list $items]
  }
  set groups {}
  foreach half [halves $items] {
    lappend groups {*}[leaf_groups $half [expr {$level - 1}]]
  }
  return $groups
}

# Loads {x y pin delay cap} of one leaf group, one list for each leaf
proc leaf_split {group} {
  set loads {}
  foreach item $group {
    lassign $item x y pin port delay cap
    dict lappend loads $port [list $x $y $pin $delay $cap]
  }
  return [dict values $loads]
}

# Legalizes the cells just placed and takes up their new positions in the
# loads {x y pin delay cap} of each node
proc legalize {nodes} {
  detailed_placement
  return [lmap loads $nodes {
    lmap load $loads {lreplace $load 0 1 {*}[center [[lindex $load 2] getInst]]}
  }]
}

# Leaves are sized to the delay that 98 in 100 of them reach with the
# strongest leaf buffer, so that light leaves do not run ahead.
set groups [leaf_groups $branches $depth]
set totals {}
foreach group $groups {
  foreach loads [leaf_split $group] {
    lassign [spot $loads] xy load delay
    lappend totals [expr {[cell_delay $tree_buffer $load] + $delay}]
  }
}
set totals [lsort -real $totals]
set leaf_target [lindex $totals [expr {int(0.98 * ([llength $totals] - 1))}]]
puts [format "clock: leaf delay target %.1f ps, modelled %.1f to %.1f ps with %s" \
  $leaf_target [lindex $totals 0] [lindex $totals end] $tree_buffer]

# The tree is built a level at a time from the leaves up, and each level is
# legalized before the level above is placed over it. Node i of a level
# drives nodes 2i and 2i + 1 of the level below.
set leaf_count 0
set nodes {}
foreach group $groups {
  set leaves {}
  foreach loads [leaf_split $group] {
    lassign [spot $loads] xy load delay
    set master [pick $leaf_masters $load [expr {$leaf_target - $delay}] $leaf_slew]
    set leaf [drive $master clock_leaf_$leaf_count $xy [lmap item $loads {lindex $item 2}]]
    incr leaf_count
    lappend leaves [list {*}$xy [$leaf findITerm A] [expr {[cell_delay $master $load] + $delay}] \
      [input_cap $master]]
  }
  lappend nodes $leaves
}
set nodes [legalize $nodes]

set trunk_nodes {}
set trunk_nets  {}
set trunk_count 0
for {set level 1} {$level <= $depth} {incr level} {
  set above {}
  foreach {first second} $nodes {
    set loads [concat $first $second]
    lassign [spot $loads] xy load delay
    set buffer [drive $tree_buffer clock_trunk_$trunk_count $xy [lmap child $loads {lindex $child 2}]]
    incr trunk_count
    if {[net_wire $loads] > 1.2 * $trunk_span} {
      lappend trunk_nets [[$buffer findITerm Y] getNet]
    }
    dict lappend trunk_nodes $level $buffer
    lappend above [list [list {*}$xy [$buffer findITerm A] [expr {[cell_delay $tree_buffer $load] + $delay}] \
      [input_cap $tree_buffer]]]
  }
  set nodes [legalize $above]
}
lassign [lindex $nodes 0 0] root_x root_y root_pin root_delay

# The port sits on the west edge. Repeaters every 60 um or so keep the edge
# sharp at the root.
set port [$block findBTerm clk_core]
set port_xy [lrange [$port getFirstPinLocation] 1 2]
set hops [expr {int([manhattan $port_xy [list $root_x $root_y]] / 60.0)}]
set feed $root_pin
for {set hop $hops} {$hop > 0} {incr hop -1} {
  set fraction [expr {double($hop) / ($hops + 1)}]
  set xy [list [expr {round([lindex $port_xy 0] + $fraction * ($root_x - [lindex $port_xy 0]))}] \
               [expr {round([lindex $port_xy 1] + $fraction * ($root_y - [lindex $port_xy 1]))}]]
  set repeater [drive $tree_buffer clock_port_$hop $xy [list $feed]]
  set feed [$repeater findITerm A]
}
$feed connect $root_net
puts [format "clock: %d leaves at depth %d, %d trunk buffers, root at (%.1f, %.1f) um, modelled delay %.1f ps" \
  $leaf_count $depth $trunk_count [microns $root_x] [microns $root_y] $root_delay]

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

proc pin_xy {iterm} {
  set found [$iterm getAvgXY]
  if {[llength $found] == 3 && [lindex $found 0]} {
    return [lrange $found 1 2]
  }
  return [center [$iterm getInst]]
}

# Site just outside the macro edge nearest to its pin. A buffer beside the tree
# node left up to 34 fF of wire on the SRAM's clock pin, with a slew of 95 ps
# and 41 ps of wire delay at the fast corner.
proc sram_side {inst pin_x pin_y} {
  set box [$inst getBBox]
  set gap [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# Each SRAM clock pin gets a buffer at the pin, fed from the nearest trunk
# buffer of sram_level.
set sram_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm logical
  if {$logical ne $root_net} {
    $iterm connect $logical
    continue
  }
  lassign [pin_xy $iterm] pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap node [dict get $trunk_nodes $sram_level] {
    lassign [center $node] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $node
  }]] 0 1]
  set buffer [drive $tree_buffer sram_clock_buffer_$sram_count \
    [sram_side [$iterm getInst] $pin_x $pin_y] [list $iterm]]
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  puts "clock: [[$iterm getInst] getName] clocked by [$buffer getName], fed by [$nearest getName]"
  incr sram_count
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Trunk nets longer than trunk_span get double spacing on M5 and M6 at the
# minimum width. Double width broke the deck's M5 width and bend rules in run
# F, which the router does not check. Their layers are left to global
# routing, which this stage does not set.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk_nets] trunk nets on the double-spacing rule"

# Port repeaters and SRAM clock buffers
detailed_placement

puts "clock: [llength $tree_cells] tree cells placed for clk_core"
