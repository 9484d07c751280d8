# ============================================================================
# post_cts.tcl
# Reread constraints on the built tree, then repair
# ============================================================================

# Port budgets name a reference register once the tree exists, so the SDC is
# read again here. The flow has dropped SDC_FILE by now, hence JTX_FLOW_SDC.
set ::clock_tree_built 1
source $::env(JTX_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair on the new constraints
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
