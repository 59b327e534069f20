# ==============================================================================
# net_names.tcl    Net and instance names that readers mistake
# ==============================================================================

# The tree stage names each clock net after the buffer that drives it. In a
# SPEF file the reader then takes the net's nodes (clock_branch_843:70) for
# pins of that buffer, drops them with STA-1652 and leaves the net without
# its RC network. Such a net gets the suffix _net before any extraction.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}

# Names that start with a digit
# The netlist writer leaves them unescaped, which no Verilog reader takes.
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string is digit [string index $name 0]]} {
    $object rename eco_$name
    incr renamed
  }
}
puts "net_names: $renamed nets and instances renamed"
