# ==============================================================================
# correlation.tcl    Stage timing against the extracted timing
# ==============================================================================

set stage   $::env(CORRELATION_STAGE)
set results $::env(CORRELATION_RESULTS)
set out_dir $::env(CORRELATION_DIR)
set sdc     $::env(CORRELATION_SDC)
set spef    $::env(CORRELATION_SPEF)
set routed  $::env(CORRELATION_ROUTED)
file mkdir $out_dir

set endpoint_file [file join $out_dir endpoints.tsv]

proc stage_file {stage} {
  return [file join $::out_dir slack_$stage.tsv]
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "correlation: no $path"
    exit 1
  }
}

proc write_lines {path header lines} {
  set out [open $path w]
  puts $out $header
  if {[llength $lines]} {
    puts $out [join $lines \n]
  }
  close $out
}

proc value_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc read_rows {path} {
  require_file $path
  set in [open $path]
  set rows [lrange [split [string trimright [read $in] \n] \n] 1 end]
  close $in
  return [lmap row $rows {split $row \t}]
}

# ------------------------------------------------------------------------------
# Summary of the stages
# ------------------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]]
}

# Offset is the stage's slack less the extracted slack, so a positive offset
# is optimism.
proc offset_line {label offsets window} {
  if {[llength $offsets] == 0} {
    return [format "%-18s %5d %9s %9s %9s %9s %9s %7s" $label 0 - - - - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
  set within 0
  foreach offset $offsets {
    if {abs($offset) <= $window} {
      incr within
    }
  }
  return [format "%-18s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %7d" $label [llength $offsets] $mean \
    [median $offsets] [percentile $offsets 0.95] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::min {*}$offsets] $within]
}

if {$stage eq "summary"} {
  set stages [lsearch -all -inline -not -exact $::env(CORRELATION_STAGES) extracted]
  set window $::env(CORRELATION_WINDOW)

  set slack {}
  foreach name [concat extracted $stages] {
    foreach row [read_rows [stage_file $name]] {
      lassign $row pin value
      dict set slack $name $pin $value
    }
  }

  set csv {}
  set offsets {}
  set endpoints [read_rows $endpoint_file]
  foreach row $endpoints {
    lassign $row pin kind
    set values {}
    foreach name [concat $stages extracted] {
      lappend values [expr {[dict exists $slack $name $pin] ? [dict get $slack $name $pin] : ""}]
    }
    lappend csv [join [concat [list "\"$pin\"" $kind] $values] ,]
    set extracted [lindex $values end]
    foreach name $stages value [lrange $values 0 end-1] {
      if {$value eq "" || $extracted eq ""} continue
      dict lappend offsets "$name all" [expr {$value - $extracted}]
      dict lappend offsets "$name $kind" [expr {$value - $extracted}]
    }
  }
  write_lines [file join $out_dir correlation.csv] [join [concat endpoint kind $stages extracted] ,] $csv

  set lines {}
  foreach row [read_rows [file join $out_dir worst.tsv]] {
    lappend lines [format "%-18s %9.1f ps" {*}$row]
  }
  set kinds [lsort -unique [lmap row $endpoints {lindex $row 1}]]
  lappend lines "" [format "%-18s %5s %9s %9s %9s %9s %9s %7s" \
    stage count mean median 95% optimist pessimist <=$window]
  foreach kind [concat all $kinds] {
    lappend lines "" "endpoints: $kind"
    foreach name $stages {
      set values [expr {[dict exists $offsets "$name $kind"] ? [dict get $offsets "$name $kind"] : {}}]
      lappend lines [offset_line $name $values $window]
    }
  }
  write_lines [file join $out_dir summary.txt] \
    "setup slack offset against extracted, ps, slow corner, [llength $endpoints] endpoints" $lines
  puts [join $lines \n]

  # Every endpoint must have its slack at every stage
  set missing 0
  foreach name $stages {
    set missing [expr {$missing + [llength $endpoints] - [llength [dict get $offsets "$name all"]]}]
  }
  if {$missing} {
    puts "correlation: $missing stage slacks missing"
    exit 1
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Database and parasitics of the stage
# ------------------------------------------------------------------------------

set databases [dict create \
  place            $results/3_place.odb \
  place_propagated $results/3_place.odb \
  cts              $results/4_cts.odb \
  grt              $results/5_1_grt.odb \
  extracted        $routed \
  layers           $routed]
if {![dict exists $databases $stage]} {
  puts "correlation: no stage $stage"
  exit 1
}
set database [dict get $databases $stage]
require_file $database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PROJECT_DIR)/flow/net_names.tcl
source $::env(LAYER_PARASITICS_FILE)

# A trial RC file replaces the flow's layer settings for this session only
if {[info exists ::env(CORRELATION_RC)] && $::env(CORRELATION_RC) ne ""} {
  source $::env(CORRELATION_RC)
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed length and extracted RC of each net
# ------------------------------------------------------------------------------

# The extraction merges wire and via segments into one resistor, so the
# layer figures are fitted by least squares over the nets' totals.
proc least_squares {rows columns} {
  set n [llength $columns]
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j <= $n} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows {
    set x [lrange $row 0 end-1]
    set y [lindex $row end]
    for {set i 0} {$i < $n} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} continue
      for {set j 0} {$j < $n} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}]
      }
      set a($i,$n) [expr {$a($i,$n) + $xi * $y}]
    }
  }
  for {set k 0} {$k < $n} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} {
        set pivot $i
      }
    }
    for {set j 0} {$j <= $n} {incr j} {
      lassign [list $a($k,$j) $a($pivot,$j)] a($pivot,$j) a($k,$j)
    }
    for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j <= $n} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
    }
  }
  set solution [lrepeat $n 0.0]
  for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$n)
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / $a($i,$i)}]
  }
  return $solution
}

if {$stage eq "layers"} {
  require_file $spef
  set dbu [$block getDbUnitsPerMicron]
  set metals {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
      ROUTING { lappend metals [$layer getName] }
      CUT     { lappend cuts [$layer getName] }
    }
  }

  # Cut layer of each via, by name
  set via_cut {}
  proc via_cut {via} {
    set key [$via getName]
    if {![dict exists $::via_cut $key]} {
      set found ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set found [[$box getTechLayer] getName]
        }
      }
      dict set ::via_cut $key $found
    }
    return [dict get $::via_cut $key]
  }

  # A wire segment runs half a width past each end point.
  set wires {}
  set path_iterator [odb::new_dbWirePathItr]
  set path          [odb::new_dbWirePath]
  set path_shape    [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr length [via_cut $via]
        } else {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          set run [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
          set layer [[$path_shape cget -layer] getName]
          dict set length $layer [expr {[value_of $length $layer] + $run}]
        }
      }
    }
    dict set wires [$net getName] [list [$net getSigType] $length]
  }

  # Net totals from the SPEF, names unescaped
  set names {}
  set extracted {}
  set spef_in [open $spef]
  set net ""
  set section ""
  while {[gets $spef_in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        *NAME_MAP { set section names }
        *D_NET {
          set key [lindex $fields 1]
          set net [regsub -all {\\(.)} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] {\1}]
          set cap [expr {[lindex $fields 2] * 1000.0}]
          set res 0.0
          set section ""
        }
        *RES { set section res }
        *END {
          if {$net ne ""} {
            dict set extracted $net [list $cap $res]
          }
          set net ""
          set section ""
        }
        default {
          if {$section eq "names" && [regexp {^\*[0-9]+$} [lindex $fields 0]]} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          } else {
            set section ""
          }
        }
      }
    } elseif {$section eq "res"} {
      set res [expr {$res + [lindex [split $line " "] 3]}]
    }
  }
  close $spef_in

  # Per-net table and the fits, signal and clock apart
  set columns [concat $metals $cuts]
  set table {}
  set fit_rows {}
  dict for {name entry} $wires {
    if {![dict exists $extracted $name]} continue
    lassign $entry type length
    lassign [dict get $extracted $name] cap res
    set x [lmap column $columns {value_of $length $column}]
    lappend table [join [concat [list $name $type] $x [list [format %.3f $res] [format %.4f $cap]]] \t]
    dict lappend fit_rows $type [list $x $res $cap]
  }
  write_lines [file join $out_dir layer_nets.tsv] [join [concat net type $columns {r_ohm c_ff}] \t] $table

  set lines {}
  dict for {type rows} $fit_rows {
    set used {}
    foreach column $columns {
      set index [lsearch -exact $columns $column]
      set total 0.0
      foreach row $rows {
        set total [expr {$total + [lindex $row 0 $index]}]
      }
      if {($column in $metals && $total > 100.0) || ($column in $cuts && $total > 50)} {
        dict set used $column [list $index $total]
      }
    }
    set metal_used [lmap column [dict keys $used] {expr {$column in $metals ? $column : [continue]}}]
    set r_rows [lmap row $rows {concat [lmap {column entry} $used {lindex $row 0 [lindex $entry 0]}] [lindex $row 1]}]
    set c_rows [lmap row $rows {concat [lmap column $metal_used {lindex $row 0 [lindex [dict get $used $column] 0]}] [lindex $row 2]}]
    set r_fit [least_squares $r_rows [dict keys $used]]
    set c_fit [least_squares $c_rows $metal_used]

    set length_total 0.0
    set r_total 0.0
    set c_total 0.0
    foreach row $rows {
      foreach column $metal_used {
        set length_total [expr {$length_total + [lindex $row 0 [lindex [dict get $used $column] 0]]}]
      }
      set r_total [expr {$r_total + [lindex $row 1]}]
      set c_total [expr {$c_total + [lindex $row 2]}]
    }
    lappend lines "" [format "%s nets: %d, routed %.0f um, %.1f ohm/um and %.4f fF/um over all layers and vias" \
      $type [llength $rows] $length_total [expr {$r_total / $length_total}] [expr {$c_total / $length_total}]]
    lappend lines [format "%-6s %12s %14s %12s" layer "um or vias" "ohm/um or ohm" fF/um]
    foreach {column entry} $used value $r_fit {
      set c_index [lsearch -exact $metal_used $column]
      set c_value [expr {$c_index < 0 ? "-" : [format %.4f [lindex $c_fit $c_index]]}]
      lappend lines [format "%-6s %12.0f %14.2f %12s" $column [lindex $entry 1] $value $c_value]
    }
  }
  write_lines [file join $out_dir layer_rc.txt] "layer RC fitted to the extraction of [file tail $spef]" $lines
  puts [join $lines \n]
  exit 0
}

# ------------------------------------------------------------------------------
# Timing of the stage
# ------------------------------------------------------------------------------

# Functional constraints as sign-off reads them. Only the placement stage
# keeps ideal clocks. The others propagate them and read the SDC again against
# the tree, as the flow does.
set ::clock_tree_built 0
source $sdc
set propagated [expr {$stage ne "place"}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

switch $stage {
  grt {
    # The guides stored in the database are used. read_guides would turn the
    # estimate off (GRT-0008) and leave the nets with no wire at all.
    if {![grt::have_routes]} {
      puts "correlation: [file tail $database] has no global routes"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  extracted {
    require_file $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  default {
    estimate_parasitics -placement
  }
}

if {$propagated} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

proc endpoint_kind {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return port
  }
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return gating
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *SET* [[$iterm getMTerm] getName]]} {
    return recovery
  }
  return register
}

# Worst path to each endpoint at the slow corner
proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $rows $pin]} continue
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    dict set rows $pin [list [get_property $path slack] $arrival \
      [get_full_name [get_property $path startpoint]] [endpoint_kind [get_property $path endpoint]]]
  }
  return $rows
}

# The extracted stage runs first and starts the file. A stage run again
# replaces its own line.
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set worst_path [file join $out_dir worst.tsv]
set worst_rows {}
if {$stage ne "extracted"} {
  set worst_rows [lmap row [read_rows $worst_path] {
    expr {[lindex $row 0] eq $stage ? [continue] : [join $row \t]}
  }]
}
lappend worst_rows [join [list $stage [format %.2f [get_property $worst slack]]] \t]
write_lines $worst_path [join {stage worst_slack} \t] $worst_rows
puts "correlation: $stage worst setup slack [format %.2f [get_property $worst slack]] ps"

# ------------------------------------------------------------------------------
# Endpoints, from the extracted timing
# ------------------------------------------------------------------------------

if {$stage eq "extracted"} {
  set count $::env(CORRELATION_ENDPOINTS)
  set rows [path_rows [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]]
  set chosen [lrange [dict keys $rows] 0 [expr {$count - 1}]]

  # The worst clock-gating checks are kept beside them, whatever their slack
  set enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "ENA"} {
        lappend enables $pin
      }
    }
  }
  set gates $::env(CORRELATION_GATES)
  set gate_rows [path_rows [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -to $enables -group_path_count $gates -endpoint_path_count 1]]
  foreach pin [lrange [dict keys $gate_rows] 0 [expr {$gates - 1}]] {
    if {$pin ni $chosen} {
      lappend chosen $pin
      dict set rows $pin [dict get $gate_rows $pin]
    }
  }
  puts "correlation: [llength $chosen] endpoints, [llength $enables] clock gate enables"

  write_lines $endpoint_file [join {endpoint kind} \t] \
    [lmap pin $chosen {join [list $pin [lindex [dict get $rows $pin] 3]] \t}]
}

# ------------------------------------------------------------------------------
# Slack at the chosen endpoints
# ------------------------------------------------------------------------------

set pins {}
set aliases {}
foreach row [read_rows $endpoint_file] {
  set pin [lindex $row 0]
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pin]
  }

  # The tree stage splits a clock gate into parts (u_cell_part2). Before it,
  # a part's enable is read on the gate that it was split from.
  if {[llength $found] == 0 && [regsub {_part[0-9]+(/[^/]+)$} $pin {\1} whole]} {
    set found [get_pins -quiet $whole]
    if {[llength $found]} {
      dict lappend aliases $whole $pin
    }
  }
  if {[llength $found] == 0} {
    puts "correlation: $stage has no endpoint $pin"
    continue
  }
  lappend pins {*}$found
}
set pins [lsort -unique $pins]
set rows [path_rows [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -to $pins -group_path_count [llength $pins] -endpoint_path_count 1]]
dict for {whole names} $aliases {
  if {![dict exists $rows $whole]} continue
  foreach name $names {
    dict set rows $name [dict get $rows $whole]
  }
}
set lines {}
dict for {pin entry} $rows {
  lassign $entry slack arrival startpoint kind
  lappend lines [join [list $pin [format %.2f $slack] [format %.2f $arrival] $startpoint $kind] \t]
}
write_lines [stage_file $stage] [join {endpoint slack arrival startpoint kind} \t] $lines
puts "correlation: $stage slack at [dict size $rows] endpoints, [dict size $aliases] gates read for their parts"
