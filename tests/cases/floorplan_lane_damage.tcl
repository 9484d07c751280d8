# ============================================================================
# floorplan_lane_damage.tcl
# Lane database with a band strap and a moved register
# ============================================================================

set db [odb::dbDatabase_create]
odb::read_db $db $::env(DAMAGE_INPUT)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]

# M6 strap across the north band
set m6 [[$db getTech] findLayer M6]
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set y [expr {[$die yMax] - [$die dy] / 6}]
odb::dbSBox_create $swire $m6 [$die xMin] $y [$die xMax] [expr {$y + 288}] STRIPE

# Register behind ser_data[0] moved to the north edge of the core
set net [[$block findBTerm {ser_data[0]}] getNet]
set register ""
while {$register == ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {[$driver findITerm CLK] != "NULL"} {
    set register $driver
  } else {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$register setLocation [lindex [$register getLocation] 0] [expr {[$core yMax] - 2 * $row_height}]
puts "damaged: M6 strap at y $y, [$register getName] moved north"

odb::write_db $db $::env(DAMAGE_OUTPUT)
