# ==============================================================================
# clock_cells.tcl    Cells of the clock network, by tracing the netlist
# ==============================================================================

# From every clock port through buffers, inverters, clock gates and any other
# cell, up to the clock pins of registers and macros, and every driver of a
# clock net. Placement puts plain buffers on some clock nets (SRAM clocks
# among them) whose nets are signal nets, so the net type alone misses them.
proc clock_network_cells {block port_names} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  set nets {}
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} continue
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $cells
}
