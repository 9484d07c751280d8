# ============================================================================
# jtx_lane_flow.sdc
# Lane constraints for the flow, both modes at once
# ============================================================================

# With test_mode and scan_en free, the flow repairs functional and shift paths
# in one pass; sign-off holds them by case analysis, one mode at a time. The
# flow copies this file away from its folder, so the folder comes from the
# environment when it is set.
if {[info exists ::env(JTX_CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(JTX_CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [file normalize [info script]]]
}
set flow_both_modes 1
source [file join $constraints_dir jtx_lane_func.sdc]


# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

# In shift the top drives its test clock into the lane's lclk and dclk pins as
# well as into tclk, so the shift clock is added on all three. Two clocks on
# one port or one register stop the tree builder (CTS-0114), so until the
# tree is built tclk is defined on its own port only.
set txclk_select [get_cells u_txclk_mux/u_mux]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name tclk -period 10000.0 -waveform {0 5000.0} -add [get_ports {tclk lclk dclk}]
  # Pin arrivals as in the shift constraints, at the slow figures: the dclk
  # pin from 40 ps before to 30 ps after the lclk pin
  set_clock_latency -source -clock tclk $lclk_pin_latency [get_ports {tclk lclk}]
  set_clock_latency -source -clock tclk -early [expr {$lclk_pin_latency - 40.0}] [get_ports dclk]
  set_clock_latency -source -clock tclk -late  [expr {$lclk_pin_latency + 30.0}] [get_ports dclk]
  unset_disable_timing -from B1 -to Y $txclk_select
} else {
  create_clock -name tclk -period 10000.0 -waveform {0 5000.0} [get_ports tclk]
  # Until the tree is built the txclk root mux passes txclk alone, so that no
  # read-side register of the phase FIFO has two clocks; shift is timed after it.
  set_disable_timing -from B1 -to Y $txclk_select
}
set_clock_uncertainty -setup 300.0 [get_clocks tclk]
set_clock_uncertainty -hold  8.0   [get_clocks tclk]

# The shift clock never runs together with the functional clocks.
set_clock_groups -physically_exclusive -group [get_clocks tclk] -group [get_clocks {lclk dclk txclk}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# test_mode only steers the txclk root mux and is static in both modes, so it
# takes the scan inputs' budget.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set shift_outside [at_mean_arrival tclk]
set_input_delay  {*}$shift_outside -max 3000.0 $scan_inputs
set_input_delay  {*}$shift_outside -min 0.0    $scan_inputs
set_output_delay {*}$shift_outside -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0    [get_ports {scan_out[*]}]

# ser_data is timed in shift as well, on tclk as sign-off's shift mode times
# it, so that the flow repairs its output hold there. Without this run L15
# needed RVT output stages by ECO for -0.5 ps at FF.
set_output_delay {*}$shift_outside -max 3000.0 -add_delay [get_ports {ser_data[*]}]
set_output_delay {*}$shift_outside -min 0.0    -add_delay [get_ports {ser_data[*]}]
