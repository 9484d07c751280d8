# ==============================================================================
# place_congestion.tcl
# Trial global route of the placement, for congestion
# ==============================================================================

# Run on a copy in memory: nothing is written back but the reports
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion -verbose

# Wire length by layer, and the timing on routed estimates
read_sdc $::env(JTX_CONSTRAINTS_DIR)/deodar_jtx_func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -format end
