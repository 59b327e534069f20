# ==============================================================================
# layout_picture.tcl    Outline, macros, cells and pins as rectangles
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_RECTS) w]

proc emit {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match TAP* $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  emit $out $kind [$inst getBBox]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pin $box
    }
  }
}
close $out
