# ==============================================================================
# scan_gate_test_enable_low.tcl    Largest clock gate with SE tied low
# ==============================================================================
# Expect: FAIL: scan_out\[[0-9]*\] is

set block [ord::get_db_block]
set most  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$loads > $most} {
      set most  $loads
      set gate  $inst
    }
  }
  if {[string match TIELO* $master]} {
    set low [[$inst findITerm L] getNet]
  }
}
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect $low
puts "case: [$gate getName] with [expr {$most - 1}] loads has SE tied low"
