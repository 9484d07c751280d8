# ==============================================================================
# place_report.tcl
# Slack per clock, cell counts and density after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# One sign-off mode (func unless REPORT_MODE names another), not the flow's
# merged modes
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
read_sdc $::env(JTX_CONSTRAINTS_DIR)/deodar_jtx_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The top's own logic is every standard cell but taps and fill
set block [ord::get_db_block]
set logic_cells 0
set logic_area  0.0
set buffers     0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} { continue }
  if {[string match TAPCELL* [$master getName]]} { continue }
  incr logic_cells
  set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} { incr buffers }
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}

# Free row area, that is rows left after the macro halos were cut
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "place_report: top logic %d cells (%d buffers, %d SLVT), %.1f um2, %.1f%% of %.1f um2 of rows" \
  $logic_cells $buffers $slvt_cells $logic_area [expr {100.0 * $logic_area / $row_area}] $row_area]

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
# Default path groups are one per capture clock
proc clock_summary {clock corner delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts [format "place_report: %-5s %-8s %-4s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" \
    $delay $clock $corner $wns $total [llength $paths]]
}

set report_clocks [expr {$mode == "shift" ? {tclk} : {lclk dclk pclk txclk0 txclk3 txclk7}}]
foreach clock $report_clocks {
  clock_summary $clock slow max
}
foreach clock $report_clocks {
  clock_summary $clock fast min
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# One line per endpoint, then the worst paths of lclk and dclk in full
foreach clock [expr {$mode == "shift" ? {tclk} : {lclk dclk}}] {
  puts "place_report: worst $clock endpoints, slow corner"
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 25 \
    -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 4 \
    -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1
}
report_tns -digits 1
report_wns -digits 1
