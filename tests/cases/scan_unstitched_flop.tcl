# ==============================================================================
# scan_unstitched_flop.tcl    Chain 3 flop left with SI on its D net
# ==============================================================================
# Expect: FAIL: chain 3: .* drives net .* of the scan path

# Walk 100 flops back from scan_out[3] and give that flop's SI the D net,
# as it was before stitching.
set block [ord::get_db_block]
set net   [[$block findBTerm {scan_out[3]}] getNet]
set flops 0
while {$flops < 100} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    incr flops
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set shift_in [$driver findITerm SI]
$shift_in disconnect
$shift_in connect [[$driver findITerm D] getNet]
