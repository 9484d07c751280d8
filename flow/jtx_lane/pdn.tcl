# ============================================================================
# pdn.tcl
# Lane power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# The north third has no M6, so its cells draw their current up M5 from the
# last M6 strap below it. With current density J, strap pitch P, sheet
# resistance R and feed length L, the far end of a strap of width W drops
# J * P * R * L^2 / (2 * W). W is the smallest width in the M5 width table
# that keeps that drop within the band's share of the lane's IR budget.
set strap_pitch   5.4
set density       $::env(LANE_CURRENT_DENSITY)
set sheet_m5      0.46
set band_budget   $::env(LANE_BAND_DROP_MV)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set feed_length [expr {$die_height / 3.0 + $strap_pitch}]
set needed [expr {$density * 1e-6 * $strap_pitch * $sheet_m5 * $feed_length * $feed_length \
  / (2.0 * $band_budget * 1e-3)}]
set m5_width 0.984
foreach width {0.12 0.216 0.312 0.408 0.504 0.6 0.696 0.792 0.888 0.984} {
  if {$width >= $needed} {
    set m5_width $width
    break
  }
}
utl::info FLW 931 [format "M5 straps %.3f um (needed %.3f) at %.1f um, band feed %.1f um" \
  $m5_width $needed $strap_pitch $feed_length]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M6 straps are the lane's supply pins, for the top's M7 straps to land on.
# The M6 obstruction over the north third (floorplan.tcl) keeps them out of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Two cuts a level from the rails up to M5. A stack as wide as the strap
# puts a 1 um pad on M3 and M4 at every rail, so the vertical M3 tracks under
# each strap are lost to signal routing (run L11).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
