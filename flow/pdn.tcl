# ==============================================================================
# pdn.tcl    Power grid from the rails to the M9 mesh
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 strap positions
# ------------------------------------------------------------------------------

# M7 straps are minimum-width wires on the block's own tracks. The first strap
# of each net sits on the first free track of a period of three, and the
# straps repeat every twenty periods (3.84 um), VSS ten periods after VDD.
# pdngen does not keep a strap at the offset that it is given, so
# -snap_to_grid puts each one back on its track.
set m7_grid     [$block findTrackGrid [$tech findLayer M7]]
set m7_tracks   [$m7_grid getGridX]
set m7_pitch    [plan::microns $block [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set m7_period   [expr {$plan::reserved_period * $m7_pitch}]
set m7_width    0.032
set core_lx     [plan::microns $block [[$block getCoreArea] xMin]]

set first_free  [plan::microns $block [lindex $m7_tracks [expr {$plan::reserved_phase + 1}]]]
set periods     [expr {int(ceil(($core_lx - $first_free) / $m7_period))}]
set m7_centre   [expr {$first_free + $periods * $m7_period}]
set m7_offset   [expr {$m7_centre - $m7_width / 2 - $core_lx}]
set m7_spacing  [expr {10 * $m7_period - $m7_width}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch [expr {20 * $m7_period}] -offset $m7_offset -starts_with POWER -snap_to_grid

# The top mesh: each net every 10 um, VSS 5 um from VDD, so that bumps of one
# rail on a 50 um grid and the other rail's bumps 25 um away both land on a
# strap of their own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The M5 straps of the core grid cross every SRAM and join its M4 supply pins.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set halo $plan::row_halo
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid srams -layers {M4 M5}
