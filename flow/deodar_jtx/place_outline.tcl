# ==============================================================================
# place_outline.tcl
# Placed instance outlines by unit, for the picture
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set output [open $::env(OUTLINE_FILE) w]

# Die, then one line per instance: unit, box in um
set die [$block getDieArea]
puts $output [format "die %.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} { continue }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit [$master getName]
  } elseif {[regexp {^(u_[a-z_]+)/} $name -> top_unit]} {
    set unit $top_unit
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $output [format "%s %.3f %.3f %.3f %.3f" $unit \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $output
