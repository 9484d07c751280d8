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
# Timing repair, the clock tree and hold buffers add about 24% to the
# globally placed scan netlist (run L54: 48.55% after global placement,
# 60.00% routed), so the core holds the grown area at the target utilization.
set utilization [expr {$::env(LANE_UTILIZATION_PCT) / 100.0}]
set growth $::env(LANE_REPAIR_GROWTH)
set core_area [expr {$cell_area * $growth / $utilization}]

# Die outline, 1:2
# The outline is fixed at its figure from RTL freeze (58.59 x 117.18 um, run
# L11), which the derivation above gave for a mask-table depth of 24 with a
# growth of 11%. It is not derived again from each netlist, so that the top's
# floorplan and the lane's abstract stay put; the derived figure is only
# reported.
set margin $::env(LANE_CORE_MARGIN)
set die_width  $::env(LANE_DIE_WIDTH)
set die_height $::env(LANE_DIE_HEIGHT)
set step 0.27
set derived_width [expr {ceil((sqrt($core_area / 2.0) + 2 * $margin) / $step) * $step}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 901 [format "Lane cell area %.1f um2, core target %.1f um2 (die width %.2f um derived), die %.3f x %.3f um" \
  $cell_area $core_area $derived_width $die_width $die_height]
