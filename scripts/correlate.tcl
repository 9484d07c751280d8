# ==============================================================================
# correlate.tcl
# Slack and slew of a routed level on the flow's parasitics
# ==============================================================================

# Run under a level's ORFS settings ('make run') with CORNERS naming one
# corner. The figures are read on the placement estimate that the flow's
# post-tree repair uses and on the flow's own extraction of the routed
# database, each with sign-off's constraints of one mode, so that they can
# be set beside sign-off's figures on the same database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORRELATE_ODB)

if {[llength $::env(CORNERS)] != 1} {
  error "correlate: give exactly one corner, not '$::env(CORNERS)'"
}
set ::SIGNOFF_ROLE $::env(CORNERS)
set ::clock_tree_built 1
foreach sdc $::env(CORRELATE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc figures {label} {
  puts "CORRELATE $label $::env(CORNERS)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

estimate_parasitics -placement
figures placement

read_spef $::env(CORRELATE_SPEF)
figures extraction
puts "CORRELATE DONE"
