# ==============================================================================
# clock.tcl    SRAM clock pins held out of the tree
# ==============================================================================

# The tree builder would put every SRAM on a macro tree of its own, clocked
# far from the flops that feed it. Their clock pins leave their nets here and
# join the register tree in repair.tcl, once it is built.
global sram_clock_pins
set sram_clock_pins {}

set block [ord::get_db_block]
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
