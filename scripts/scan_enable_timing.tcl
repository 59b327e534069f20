# ==============================================================================
# scan_enable_timing.tcl    Setup and hold from scan_en in shift mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Port delays count from the mean clock arrival, so the SDC is read again once
# the parasitics are in, as in check_targets.tcl
set ::clock_tree_built 0
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Worst paths from scan_en
set scan_enable [get_ports scan_en]
puts "scan_enable_timing: database $::env(CHECK_ODB)"
puts "scan_enable_timing: constraints $::env(CHECK_SDC), parasitics $::env(CHECK_SPEF)"
foreach delay {max min} {
  sta::redirect_string_begin
  report_checks -from $scan_enable -path_delay $delay -digits 1
  set report [sta::redirect_string_end]
  puts $report
  # A path that is not found is a failure, never a pass
  if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
    puts "scan_enable_timing: FAIL no $delay path from scan_en"
    exit 1
  }
  puts "scan_enable_timing: $delay slack $slack ps"
}
