# ==============================================================================
# scan.tcl    Scan flop replacement at the floorplan
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# DFFHQN to SDFH
# ------------------------------------------------------------------------------

# Each flop is rebuilt under its own name with the scan twin of its drive and
# Vt. SI takes the D net until the chains are stitched after global placement,
# so the flop captures D whatever scan_en is. The DFFASRHQNx1 pair of each
# reset_sync has no scan twin and stays as it is.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
  if {[string match DFFASRHQN* $master_name]} continue
  lappend left "[$inst getName] ($master_name)"
}
if {[llength $left]} {
  error "scan: [llength $left] flops without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flops replaced by SDFH"
