# ============================================================================
# jtx_lane_func.sdc
# Lane partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# A flow session holds several corners at once and takes the slow figures.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}

# Clock arrival at the lane pins (ps)
# The slow figures are the top's delivery targets. The typical and fast ones
# scale them by the buffer-chain delay ratio of those corners (0.70, 0.50).
set lclk_pin_latency [dict get {slow 300 typical 210 fast 150} $corner_role]
set dclk_pin_latency [dict get {slow 420 typical 294 fast 210} $corner_role]

# Offset window
# The top holds the dclk-to-lclk offset at every lane's pins to 120 +/- 15 ps
# at the slow corner, and lanes differ in where in the window they sit. The
# dclk pin takes its arrival 15 ps early and late, so that paths between lclk
# and dclk are timed at both ends of the window. The same window is kept at the
# faster corners, since against one fixed arrival flat timing of run T11
# missed hold at FF inside the lanes by up to 4.7 ps. Within one clock the
# spread cancels by reconvergence.
set dclk_window 15.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# lclk and dclk
# dclk is the top's divide-by-2 of lclk, so it shares the lclk origin and
# every lclk-dclk path is timed in one lclk cycle.
create_clock -name lclk -period 895.1 -waveform {0 447.55} [get_ports lclk]
create_clock -name dclk -period 1790.2 -waveform {0 895.1} [get_ports dclk]
set_clock_latency -source $lclk_pin_latency [get_clocks lclk]
set_clock_latency -source -early [expr {$dclk_pin_latency - $dclk_window}] [get_clocks dclk]
set_clock_latency -source -late  [expr {$dclk_pin_latency + $dclk_window}] [get_clocks dclk]

# txclk
# Serializer clock, from the lane edge, asynchronous to lclk and dclk.
create_clock -name txclk -period 895.1 -waveform {0 447.55} [get_ports txclk]

# Uncertainty
set_clock_uncertainty -setup 26.9 [get_clocks {lclk txclk}]
set_clock_uncertainty -setup 53.8 [get_clocks dclk]
set_clock_uncertainty -hold  8.0  [get_clocks {lclk dclk txclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow SDC sets flow_both_modes before it reads this file, to leave the
# test controls free and time the scan ports on the test clock.
if {![info exists flow_both_modes]} {
  # Functional mode holds both test controls low. test_mode selects txclk at
  # the txclk root mux, and scan_en leaves every flop on its functional input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The tclk pin carries lclk in functional mode, since the top drives it
  # from its lclk root. test_mode deselects it at the txclk root mux, whose
  # tclk arc is also disabled, so that the clock on it reaches no register
  # in a session before the tree either.
  create_clock -name tclk -period 895.1 -waveform {0 447.55} [get_ports tclk]
  # The mux's tclk arc carries no functional path while test_mode is 0
  set_disable_timing -from B1 -to Y [get_cells u_txclk_mux/u_mux]
}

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
# dclk interface
# ----------------------------------------------------------------------------

# Budgets count from the mean dclk arrival at the lane registers, which the top
# matches with its own flops. The top takes 60% of the cycle on its inputs to
# the lane (clock to output plus the wires across the lane row, up to 400 um)
# and 70% on the lane outputs, which feed the configuration bus and the AND of
# eight in_ready bits. Every lane output is a lane register.
# in_valid closes a loop through the top in one cycle: in_ready (483 ps in the
# lane), the AND and the advance logic (591 ps at the top), in_valid to the
# lane input register (662 ps), and 54 ps of uncertainty make the 1790 ps.
set dclk_inputs [get_ports {in_data[*] in_valid cfg_req cfg_write cfg_addr[*] cfg_wdata[*] align_dclk trigger_dclk drst_n}]
set dclk_outputs [get_ports {in_ready cfg_ack cfg_rdata[*]}]
set dclk_outside [at_mean_arrival dclk]
set_input_delay  {*}$dclk_outside -max 1074.0 $dclk_inputs
set_input_delay  {*}$dclk_outside -min 0.0    $dclk_inputs
set_output_delay {*}$dclk_outside -max 1253.0 $dclk_outputs
set_output_delay {*}$dclk_outside -min 0.0    $dclk_outputs

# ----------------------------------------------------------------------------
# lclk interface
# ----------------------------------------------------------------------------

# The lclk strobes and the registered lclk reset come from top registers near
# the top's centre and take half of the cycle to reach the far lanes.
set lclk_inputs [get_ports {align_lclk trigger_lclk lrst_n}]
set lclk_outside [at_mean_arrival lclk]
set_input_delay {*}$lclk_outside -max 448.0 $lclk_inputs
set_input_delay {*}$lclk_outside -min 0.0   $lclk_inputs

# ----------------------------------------------------------------------------
# Serializer interface
# ----------------------------------------------------------------------------

# The serializer takes ser_data 315 ps before the next txclk edge at the pin.
# txclk and ser_data cross the top's port strip together, so the budget is
# held at the lane's own txclk pin, not at the mean register arrival.
set_output_delay -clock txclk -max 315.0 [get_ports {ser_data[*]}]
set_output_delay -clock txclk -min 0.0   [get_ports {ser_data[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds scan_in and ignores scan_out outside shift, where both are
# timed on tclk. Each port is timed on the clock of the chain flop behind it
# with half of that clock's period, setup is cut because neither port changes
# while the functional clocks run, and hold is kept for the top's chains.
# Before the chains are stitched scan_in reaches nothing and scan_out is tied
# low, and those ports get no delay. The flow reads these budgets too, so
# that it repairs their hold; run L18 left scan_in[0] 3.7 ps short of hold at
# FF in function, where the flow had timed it on tclk alone.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set chain_pins [get_fanout -from $port -endpoints_only]
  } else {
    set chain_pins [get_fanin -to $port -startpoints_only]
  }
  set chain_clock ""
  foreach pin $chain_pins {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      foreach clock [get_property $clock_pin clocks] {
        if {[get_name $clock] in {lclk dclk txclk}} { set chain_clock [get_name $clock] }
      }
    }
  }
  if {$chain_clock eq ""} continue

  set scan_outside [at_mean_arrival $chain_clock]
  set half_period [expr {[get_property [get_clocks $chain_clock] period] / 2.0}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$scan_outside -max $half_period $port
    set_input_delay  {*}$scan_outside -min 0.0          $port
    # Held by the tester outside shift
    if {![info exists ::lane_view]} { set_false_path -setup -from $port }
  } else {
    set_output_delay {*}$scan_outside -max $half_period $port
    set_output_delay {*}$scan_outside -min 0.0          $port
    # Not read by the tester outside shift
    if {![info exists ::lane_view]} { set_false_path -setup -to $port }
  }
}

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# txrst_n is asynchronous at the pin and enters through a two-stage
# synchronizer in the txclk domain. The bound keeps its skew to the
# synchronizer within one txclk cycle, and hold has no meaning for it.
set_max_delay 895.1 -ignore_clock_latency -from [get_ports txrst_n]
set_false_path -hold -from [get_ports txrst_n]

# The phase FIFO crosses lclk to txclk by a Gray write pointer into a
# synchronizer, and its words are read only once that pointer shows them
# written. The lane's registered lclk reset enters txclk through the reset
# synchronizer. The bound keeps the pointer bits and the words within one
# txclk cycle of each other, so the read side never samples a word older
# than its pointer.
set_max_delay 895.1 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks txclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks txclk]

# The read side state (reset, error, running) returns to the dclk register
# file through a synchronizer.
set_max_delay 895.1 -ignore_clock_latency -from [get_clocks txclk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks txclk] -to [get_clocks dclk]
