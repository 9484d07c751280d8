# ============================================================================
# eco_edits.tcl
# Lane edits of the routed-database ECO
# ============================================================================

# Hold margin
# Hold inside a lane reads 4 to 6 ps worse in flat timing across the
# hierarchy than in the lane's own view, and run L13 left +0.6 ps at FF in
# shift. Paths under 8 ps at either corner get hold buffers.
set eco_hold_margin 8.0
