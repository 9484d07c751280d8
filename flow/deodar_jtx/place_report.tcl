# ==============================================================================
# place_report.tcl
# Slack per clock, cell counts and density after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The top's own logic is every standard cell but taps and fill
set block [ord::get_db_block]
set logic_cells 0
set logic_area  0.0
set buffers     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} { continue }
  if {[string match TAPCELL* [$master getName]]} { continue }
  incr logic_cells
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match BUF* [$master getName]]} { incr buffers }
}

# Free row area, that is rows left after the macro halos were cut
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "place_report: top logic %d cells (%d buffers), %.1f um2, %.1f%% of %.1f um2 of rows" \
  $logic_cells $buffers $logic_area [expr {100.0 * $logic_area / $row_area}] $row_area]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Default path groups are one per capture clock
puts "place_report: setup, slow corner, worst path of each clock"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
puts "place_report: hold, fast corner, worst path of each clock"
report_checks -path_delay min -corner fast -group_path_count 1 -format end

puts "place_report: worst setup paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
