# ==============================================================================
# cut_resistance.tcl    Via resistance for extraction
# ==============================================================================

# The technology LEF has no via resistance, so the cut layers take the kit's
# figures from the platform's RC file, as in sign-off's extraction.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc_file
