# ==============================================================================
# reset_x_copy_valid_without_reset.tcl    copy_valid flop that never resets
# ==============================================================================
# Expect: FAIL: copy_valid is x

# The flop takes its own QN, so it toggles from X and never leaves it.
set block [ord::get_db_block]
set net   [[$block findBTerm copy_valid] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
puts "case: [$driver getName] takes its own QN"
