# ==============================================================================
# place_repair.tcl
# Setup repair on the global placement
# ==============================================================================

# The slew repair strings the long nets to the far lanes as chains. Setup
# repair rebuilds them for delay before legalization. Clocks are still ideal
# here, so hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Repair buffers onto the supplies
global_connect
