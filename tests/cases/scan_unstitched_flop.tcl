# ==============================================================================
# scan_unstitched_flop.tcl    Chain 3 flop left with SI on its D net
# ==============================================================================
# Expect: FAIL: chain 3: .* drives net .* of the scan path

# Walk at least 100 flops back from scan_out[3] to one whose D net comes from
# a logic gate, and give that flop's SI the D net, as it was before stitching.
# A D net from another flop or a buffer would lead the trace on along the
# functional path instead.
set block [ord::get_db_block]
set net   [[$block findBTerm {scan_out[3]}] getNet]
set flops 0
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    incr flops
    if {$flops >= 100} {
      set data_driver ""
      foreach iterm [[[$driver findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set data_driver [[$iterm getInst] getMaster]
        }
      }
      if {$data_driver ne "" && ![regexp {^(SDFH|DFF|BUF|INV|HB)} [$data_driver getName]]} {
        break
      }
    }
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set shift_in [$driver findITerm SI]
$shift_in disconnect
$shift_in connect [[$driver findITerm D] getNet]
