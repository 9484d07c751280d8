# ============================================================================
# floorplan_size.tcl
# Scan flops, then die and core from their area
# ============================================================================

# Scan flops
# The swap comes before the core is sized, so that the core holds the scan
# netlist at the target utilization.
source $::env(SCAN_SWAP_TCL)

# Cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core area
# Timing repair, the clock tree and hold buffers add about 11% to the scan
# netlist's area (run L9: 56.1% after placement, 62.4% after global route),
# so the core holds the grown area at the target utilization.
set utilization [expr {$::env(LANE_UTILIZATION_PCT) / 100.0}]
set growth $::env(LANE_REPAIR_GROWTH)
set core_area [expr {$cell_area * $growth / $utilization}]

# Die outline, 1:2
# The width is a multiple of 0.27 um, so that the height (twice the width)
# is a whole number of row pairs and the width a whole number of sites.
set margin $::env(LANE_CORE_MARGIN)
set step 0.27
set core_width [expr {sqrt($core_area / 2.0)}]
set die_width [expr {ceil(($core_width + 2 * $margin) / $step) * $step}]
set die_height [expr {2 * $die_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 901 [format "Lane cell area %.1f um2, core target %.1f um2, die %.3f x %.3f um" \
  $cell_area $core_area $die_width $die_height]
