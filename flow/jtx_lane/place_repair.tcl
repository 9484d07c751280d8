# ============================================================================
# place_repair.tcl
# Setup repair on the global placement
# ============================================================================

# Clocks are still ideal here, so hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

global_connect
