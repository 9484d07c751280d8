# ============================================================================
# place_repair.tcl
# Setup repair on the global placement
# ============================================================================

# Clocks are still ideal here, so hold waits for the tree. The margin stands
# for the tree's skew between launch and capture, half of the 80 ps that the
# specification allows in one domain.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(LANE_PLACE_SETUP_MARGIN) -repair_tns 100 -verbose

global_connect
