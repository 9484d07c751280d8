# ============================================================================
# release_bands.tcl
# Bands released and scan stitched after global placement
# ============================================================================

# The bands have done their work once the cells are placed. Released here,
# they leave repair, clock-tree, hold and scan cells free to go anywhere.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers held through the flow's buffer removal
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# Scan chains
# Chains are stitched by location once the cells have their places, so the
# lockup latches and the new chain nets join the resize step's repair.
source $::env(SCAN_STITCH_TCL)

# Port buffers and lockup latches onto the supplies
global_connect
