# ==============================================================================
# grt_post.tcl
# Slew repaired again on the final guides
# ==============================================================================

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------
# The flow repairs slew before its repair of timing, and the legalization
# after that repair moves cells under routed nets. In run T20 a crossbar
# net read 191.9 ps after the repair, and its incremental route then took
# a 56 um detour to 349.1 ps against the 224 ps target, which only the
# routed ECO repaired. The repair runs once more on the final guides.
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
