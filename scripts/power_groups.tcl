# ==============================================================================
# power_groups.tcl    Power by cell group and threshold flavor
# ==============================================================================

# Run by openroad with these in the environment:
#   POWER_CORNER    TT, SS or FF
#   POWER_ODB       database to read
#   POWER_SPEF      its parasitics at that corner
#   POWER_OUT       table to write, one row per instance
#   POWER_LIBS      macro views (optional, in place of the platform's)
#   POWER_PORTS     port loads and drivers, without clocks (optional)
#   POWER_ACTIVITY  pin activity script of the workload (optional)
#   POWER_SDC       constraints, for slack at this corner (optional)
#   POWER_WHATIF    1 to add the power of each cell at RVT and one drive
#                   smaller, every other cell as it is (optional)

set corner  $::env(POWER_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The platform's own set of versions
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$version
  }
}
set macro_libs [expr {[info exists ::env(POWER_LIBS)] && $::env(POWER_LIBS) ne "" ? $::env(POWER_LIBS) :
  [glob $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]}]
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

if {[info exists ::env(POWER_PORTS)] && $::env(POWER_PORTS) ne ""} {
  source $::env(POWER_PORTS)
}
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}
# A clock defined on a net sets its activity over the workload's, so the
# constraints are read only once the power has been taken.
set whatif [expr {[info exists ::env(POWER_WHATIF)] && $::env(POWER_WHATIF)}]
set timed  [expr {[info exists ::env(POWER_SDC)] && $::env(POWER_SDC) ne ""}]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILL)} $name]} {
    return physical
  }
  if {[string match ICG* $name]} {
    return clock
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
    return register
  }
  return logic
}

proc flavor_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    return $flavor
  }
  return -
}

# Masters by family and flavor, for the next smaller drive
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> stem size suffix flavor]} continue
    if {[string match *x1p* $name] || [string match *xp* $name]} continue
    if {[get_lib_cells -quiet */$name] eq ""} continue
    dict lappend families ${stem}_$flavor [list $size $name]
  }
}

proc smaller_master {name} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> stem size suffix flavor]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach entry [dict get $::families ${stem}_$flavor] {
    lassign $entry other_size other_name
    if {$other_size < $size && $other_size > $best_size} {
      set best $other_name
      set best_size $other_size
    }
  }
  return $best
}

proc rvt_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return ""
  }
  return ${stem}R
}

# ------------------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set cells {}
set rows  {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  dict set cells $name $cell
  dict set rows $name [list [[$inst getMaster] getName] [kind_of [$inst getMaster]] \
    {*}[sta::instance_power $cell $scene]]
}
puts "power_groups: [dict size $rows] instances at $corner"

# Each what-if changes every logic cell and register at once, reads their
# power and puts them back. A cell's own figure leaves out the change that it
# makes to its driver's switching power.
proc what_if {label mapper} {
  set changed {}
  dict for {name row} $::rows {
    lassign $row master kind
    if {$kind ni {logic register}} continue
    set other [$mapper $master]
    if {$other eq ""} continue
    replace_cell [dict get $::cells $name] $other
    lappend changed $name
  }
  set result {}
  foreach name $changed {
    lassign [sta::instance_power [dict get $::cells $name] $::scene] internal switching leakage total
    dict set result $name [list $total $leakage]
  }
  foreach name $changed {
    replace_cell [dict get $::cells $name] [lindex [dict get $::rows $name] 0]
  }
  puts "power_groups: $label, [llength $changed] cells"
  return $result
}

set rvt   {}
set small {}
if {$whatif} {
  set rvt   [what_if "what-if at RVT" rvt_master]
  set small [what_if "what-if one drive smaller" smaller_master]
}

# ------------------------------------------------------------------------------
# Clock network and slack
# ------------------------------------------------------------------------------

# The clock network is every cell that a clock passes, clock gates among
# them, and every driver of a clock net.
source [file dirname [file normalize [info script]]]/../flow/clock_cells.tcl
set clock_cells [clock_network_cells $block {clk_core clk_reg}]
if {$timed} {
  set ::clock_tree_built 1
  source $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
}

proc group_of {name} {
  set kind [lindex [dict get $::rows $name] 1]
  if {$kind in {logic register} && [dict exists $::clock_cells $name]} {
    return clock
  }
  # The resizer names every hold buffer it inserts "hold".
  if {$kind eq "logic" && [string match hold* $name] && [regexp {^(BUF|HB)} [lindex [dict get $::rows $name] 0]]} {
    return hold_buffer
  }
  return $kind
}

proc slack_of {name} {
  if {!$::timed || [group_of $name] ni {logic register hold_buffer}} {
    return -
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects [dict get $::cells $name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $::env(POWER_OUT) w]
puts $out [join {instance cell group flavor internal_w switching_w leakage_w total_w slack_ps
  rvt_total_w rvt_leakage_w smaller_total_w smaller_leakage_w} \t]
dict for {name row} $rows {
  set master [lindex $row 0]
  set at_rvt   [expr {[dict exists $rvt $name] ? [dict get $rvt $name] : {- -}}]
  set at_small [expr {[dict exists $small $name] ? [dict get $small $name] : {- -}}]
  puts $out [join [list $name $master [group_of $name] [flavor_of $master] {*}[lrange $row 2 5] \
    [slack_of $name] {*}$at_rvt {*}$at_small] \t]
}
close $out
puts "power_groups: wrote $::env(POWER_OUT)"
