# ==============================================================================
# cts_post.tcl
# Tree finishing, then constraints reread and repair
# ==============================================================================

set top_cts_dir [file dirname [file normalize [info script]]]

# Roots and branch gates were held for the tree builder only
foreach inst $::held_cells {
  $inst setPlacementStatus PLACED
}

# Registers far from their leaf, branch delays, the pclk root, then the
# crossing taps on the balanced tree
source $top_cts_dir/cts_sinks.tcl
detailed_placement
source $top_cts_dir/cts_balance.tcl
source $top_cts_dir/cts_pclk.tcl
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

# Trial global route. The placement estimate prices every clock wire as M5,
# and the routed wires came 41 ps (lclk) and 74 ps (dclk) later at the lane
# pins of run T9. Each branch's difference is added to its arrivals, and the
# chains are set again for the targets. The trial routes as the flow's global
# route does, weighing resistance, so that the trunks keep to M5 to M7.
source $top_cts_dir/grt_layers.tcl
global_route -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_cts_trial.rpt
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set ::arrival_correction {}
estimate_parasitics -global_routing
set routed [dict create lclk [branch_means lclk] dclk [branch_means dclk]]
estimate_parasitics -placement
set placed [dict create lclk [branch_means lclk] dclk [branch_means dclk]]
foreach clock {lclk dclk} {
  dict for {kind value} [dict get $routed $clock] {
    dict set ::arrival_correction $clock $kind [expr {$value - [dict get $placed $clock $kind]}]
  }
}
utl::info FLW 958 "Global route minus placement estimate: $::arrival_correction"
source $top_cts_dir/cts_balance.tcl
detailed_placement

# Hold again on the corrected tree
set ::clock_tree_built 1
source $::env(JTX_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Long nets
# The crossbar outputs to the far lanes run 206 to 207 um from one INVx2,
# passed the slew repair on the flow's estimates and read 0.45 to 0.47 ns of
# slew at SS in sign-off (run T12, limit 0.32 ns). Every signal net longer
# than the bound gets repeaters, somewhat under the resizer's own optimum
# spacing of about 203 um.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
