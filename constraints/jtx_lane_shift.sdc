# ============================================================================
# jtx_lane_shift.sdc
# Lane partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}

# Test clock arrival at the lane pins (ps)
# The top muxes tclk into its lclk and dclk roots, so the test clock reaches
# the lane's lclk and dclk pins through the functional trees. The lane's tclk
# pin hangs on the lclk pin's net and sees the same arrival. tclk enters the
# dclk root at the dclk multiplexer, behind the divider, so the dclk pin is
# not 120 ps late as in function: it differs from the lclk pin only by the
# difference of the two trees below their multiplexers. The top balances
# dclk 140 ps after lclk, with 120 ps of it in the divider path at the slow
# corner, and run T10's extraction left the trees 20 to 33 ps shorter than
# planned. The dclk pin therefore takes the lclk arrival from 40 ps early to
# 30 ps late, at every corner.
set lclk_pin_latency [dict get {slow 300 typical 210 fast 150} $corner_role]
set dclk_early_offset -40.0
set dclk_late_offset   30.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The test clock at the dclk pin is a clock of its own, tclk_dclk, with the
# same waveform, so that it can take its own arrival window. Both are one
# test clock, and every path between them is timed.
create_clock -name tclk      -period 10000.0 -waveform {0 5000.0} [get_ports {tclk lclk}]
create_clock -name tclk_dclk -period 10000.0 -waveform {0 5000.0} [get_ports dclk]
set_clock_latency -source $lclk_pin_latency [get_clocks tclk]
set_clock_latency -source -early [expr {$lclk_pin_latency + $dclk_early_offset}] [get_clocks tclk_dclk]
set_clock_latency -source -late  [expr {$lclk_pin_latency + $dclk_late_offset}] [get_clocks tclk_dclk]

set_clock_uncertainty -setup 300.0 [get_clocks {tclk tclk_dclk}]
set_clock_uncertainty -hold  8.0   [get_clocks {tclk tclk_dclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test controls high: the txclk root mux passes tclk, and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The serializer clock is stopped while the chains shift, and test_mode has
# already taken it off the txclk root.
set_case_analysis 0 [get_ports txclk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift interface
# ----------------------------------------------------------------------------

# Every port is timed with the shift budget of 3.0 ns, scan ports and the
# functional ports that the chains pass by alike, each on the test clock of
# the tree that serves it: the dclk-side ports on tclk_dclk, the rest on
# tclk. Timed on tclk alone, the dclk-side outputs missed hold at FF by up to
# 12.8 ps against the lclk-tree registers' mean (run L17).
set lclk_side_inputs  [get_ports {scan_in[*] align_lclk trigger_lclk lrst_n}]
set lclk_side_outputs [get_ports {scan_out[*] ser_data[*]}]
set dclk_side_inputs  [get_ports {in_data[*] in_valid cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
                                  align_dclk trigger_dclk drst_n}]
set dclk_side_outputs [get_ports {in_ready cfg_ack cfg_rdata[*]}]
foreach {clock inputs outputs} [list tclk $lclk_side_inputs $lclk_side_outputs \
                                     tclk_dclk $dclk_side_inputs $dclk_side_outputs] {
  set shift_outside [at_mean_arrival $clock]
  set_input_delay  {*}$shift_outside -max 3000.0 $inputs
  set_input_delay  {*}$shift_outside -min 0.0    $inputs
  set_output_delay {*}$shift_outside -max 3000.0 $outputs
  set_output_delay {*}$shift_outside -min 0.0    $outputs
}

# ----------------------------------------------------------------------------
# Asynchronous input
# ----------------------------------------------------------------------------

# txrst_n is asynchronous at the pin and enters through a synchronizer, here
# on the test clock. The bound keeps its skew to the synchronizer within one
# lclk period, and hold has no meaning for it.
set_max_delay 895.1 -ignore_clock_latency -from [get_ports txrst_n]
set_false_path -hold -from [get_ports txrst_n]
