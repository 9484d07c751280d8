# ============================================================================
# global_connect.tcl
# New cells onto the supply nets
# ============================================================================

# Cells added after the grid (port, repair, tree and hold buffers) have
# floating supply pins until the stored connection rules are applied again.
global_connect
