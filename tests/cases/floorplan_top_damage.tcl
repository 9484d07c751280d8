# ============================================================================
# floorplan_top_damage.tcl
# Top database with one memory unmirrored
# ============================================================================

set db [odb::dbDatabase_create]
odb::read_db $db $::env(DAMAGE_INPUT)
set block [[$db getChip] getBlock]

# Rank 0 macro of column 3 turned back to R0, so its pins face west
foreach inst [$block getInsts] {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[[$inst getMaster] getName] == "fakeram_256x64" && $numbers == "3"} { set memory $inst }
}
set status [$memory getPlacementStatus]
set location [$memory getLocation]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setLocation {*}$location
$memory setPlacementStatus $status
puts "damaged: [$memory getName] turned to R0"

odb::write_db $db $::env(DAMAGE_OUTPUT)
