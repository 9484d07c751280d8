# ==============================================================================
# cts_post.tcl
# Tree finishing, then constraints reread and repair
# ==============================================================================

set top_cts_dir [file dirname [file normalize [info script]]]

# Branch delays, then the crossing taps on the balanced tree
source $top_cts_dir/cts_balance.tcl
source $top_cts_dir/cts_crossing_taps.tcl
detailed_placement

# Constraints on the built tree, the divider's hold chain, then setup and
# hold repair
set ::clock_tree_built 1
source $::env(JTX_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $top_cts_dir/cts_divider.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
