# ==============================================================================
# post_pdn.tcl
# Reopen the lanes' M6 band after the grid
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "jtx_lane"} { continue }
  set lane_box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == "M6" && [$box xMin] == [$lane_box xMin] && [$box yMin] == [$lane_box yMin]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
