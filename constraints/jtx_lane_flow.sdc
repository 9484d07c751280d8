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
# The test clock at the dclk pin is tclk_dclk, with its own arrival window,
# as in the shift constraints.
set txclk_select [get_cells u_txclk_mux/u_mux]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name tclk      -period 10000.0 -waveform {0 5000.0} -add [get_ports {tclk lclk}]
  create_clock -name tclk_dclk -period 10000.0 -waveform {0 5000.0} -add [get_ports dclk]
  # Pin arrivals as in the shift constraints, at the slow figures: the dclk
  # pin from 40 ps before to 30 ps after the lclk pin
  set_clock_latency -source $lclk_pin_latency [get_clocks tclk]
  set_clock_latency -source -early [expr {$lclk_pin_latency - 40.0}] [get_clocks tclk_dclk]
  set_clock_latency -source -late  [expr {$lclk_pin_latency + 30.0}] [get_clocks tclk_dclk]
  unset_disable_timing -from B1 -to Y $txclk_select
  set test_clocks [get_clocks {tclk tclk_dclk}]
} else {
  create_clock -name tclk -period 10000.0 -waveform {0 5000.0} [get_ports tclk]
  # Until the tree is built the txclk root mux passes txclk alone, so that no
  # read-side register of the phase FIFO has two clocks; shift is timed after it.
  set_disable_timing -from B1 -to Y $txclk_select
  set test_clocks [get_clocks tclk]
}
set_clock_uncertainty -setup 300.0 $test_clocks
set_clock_uncertainty -hold  8.0   $test_clocks

# The shift clock never runs together with the functional clocks. The flow
# reads this file again over the placement's written constraints after the
# tree, and there the groups alone left paths between dclk and tclk_dclk
# timed (in_ready at -3,729 ps in run L18's first tree step), so the false
# paths state it as well.
set_clock_groups -physically_exclusive -group $test_clocks -group [get_clocks {lclk dclk txclk}]
set_false_path -from $test_clocks -to [get_clocks {lclk dclk txclk}]
set_false_path -from [get_clocks {lclk dclk txclk}] -to $test_clocks

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# test_mode only steers the txclk root mux and is static in both modes, so it
# takes the scan inputs' budget. The functional constraints have already
# timed the scan ports on their chains' functional clocks, so the shift
# budgets are added to those.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set shift_outside [at_mean_arrival tclk]
set_input_delay  {*}$shift_outside -max 3000.0 -add_delay $scan_inputs
set_input_delay  {*}$shift_outside -min 0.0    -add_delay $scan_inputs
set_output_delay {*}$shift_outside -max 3000.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0    -add_delay [get_ports {scan_out[*]}]

# ser_data is timed in shift as well, on tclk as sign-off's shift mode times
# it, so that the flow repairs its output hold there. Without this run L15
# needed RVT output stages by ECO for -0.5 ps at FF.
set_output_delay {*}$shift_outside -max 3000.0 -add_delay [get_ports {ser_data[*]}]
set_output_delay {*}$shift_outside -min 0.0    -add_delay [get_ports {ser_data[*]}]

# The functional ports in shift, once the tree is built, each on the test
# clock of its tree as sign-off's shift mode times them
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set lclk_side_inputs  [get_ports {align_lclk trigger_lclk lrst_n}]
  set dclk_side_inputs  [get_ports {in_data[*] in_valid cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
                                    align_dclk trigger_dclk drst_n}]
  set dclk_side_outputs [get_ports {in_ready cfg_ack cfg_rdata[*]}]
  set_input_delay {*}$shift_outside -max 3000.0 -add_delay $lclk_side_inputs
  set_input_delay {*}$shift_outside -min 0.0    -add_delay $lclk_side_inputs
  set dclk_outside [at_mean_arrival tclk_dclk]
  set_input_delay  {*}$dclk_outside -max 3000.0 -add_delay $dclk_side_inputs
  set_input_delay  {*}$dclk_outside -min 0.0    -add_delay $dclk_side_inputs
  set_output_delay {*}$dclk_outside -max 3000.0 -add_delay $dclk_side_outputs
  set_output_delay {*}$dclk_outside -min 0.0    -add_delay $dclk_side_outputs
}
