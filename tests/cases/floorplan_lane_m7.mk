# ============================================================================
# floorplan_lane_m7.mk
# Lane settings that route one layer too high
# ============================================================================

export LANE_UTILIZATION_PCT = 56
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
