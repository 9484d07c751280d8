# ============================================================================
# deodar_jtx_func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# lclk
create_clock -name lclk -period 895.1 -waveform {0 447.55} [get_ports lclk]

# dclk
# The divider flop toggles on the lclk port, and the clock is taken on the
# buffer that follows it, because the tree builder fails on a generated clock
# at a register's own output. The buffer is found by its instance name.
set dclk_buffer [get_cells -hierarchical *u_dclk_buf]
if {[llength $dclk_buffer] != 1} {
  error "deodar_jtx_func.sdc: expected one dclk buffer, found [llength $dclk_buffer]"
}
set dclk_source [get_pins -of_objects $dclk_buffer -filter "direction == output"]
create_generated_clock -name dclk -source [get_ports lclk] -divide_by 2 $dclk_source

# txclk0 to txclk7
# Serializer clocks of unknown phase, asynchronous to lclk and to each other.
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name txclk$lane -period 895.1 -waveform {0 447.55} [get_ports txclk$lane]
}

# pclk
create_clock -name pclk -period 10000.0 -waveform {0 5000.0} [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 26.9  [get_clocks {lclk txclk*}]
set_clock_uncertainty -setup 53.8  [get_clocks dclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow SDC sets flow_both_modes before it reads this file, to leave the
# test controls free and time the scan ports on the test clock.
if {![info exists flow_both_modes]} {
  # Functional mode holds both test controls low. test_mode selects the
  # functional clock at the lclk, dclk and pclk root muxes and in each lane,
  # and scan_en leaves every flop on its functional input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The test clock is stopped in functional mode.
  set_case_analysis 0 [get_ports tclk]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sample memories have a typical view only, so they get 10% on their
# delays and on their setup and hold checks. A check takes -cell_check, and
# -early widens the hold time while -late widens the setup time.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# SYSREF, dclk phase and trigger
# ----------------------------------------------------------------------------

set lclk_outside [at_mean_arrival lclk]
set_input_delay  {*}$lclk_outside -max 450.0 [get_ports sysref]
set_input_delay  {*}$lclk_outside -min 0.0   [get_ports sysref]
set_output_delay {*}$lclk_outside -max 450.0 [get_ports dclk_phase]
set_output_delay {*}$lclk_outside -min 0.0   [get_ports dclk_phase]

set dclk_outside [at_mean_arrival dclk]
set_input_delay {*}$dclk_outside -max 985.0 [get_ports trigger]
set_input_delay {*}$dclk_outside -min 0.0   [get_ports trigger]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {pready pslverr prdata[*] irq}]
set pclk_outside [at_mean_arrival pclk]
set_input_delay  {*}$pclk_outside -max 4500.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0    $apb_inputs
set_output_delay {*}$pclk_outside -max 5000.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# Serializer interface
# ----------------------------------------------------------------------------

# Each serializer takes its lane's data against txclkN at the pins.
for {set lane 0} {$lane < 8} {incr lane} {
  set_output_delay -clock txclk$lane -max 315.0 [get_ports ser_data$lane\[*\]]
  set_output_delay -clock txclk$lane -min 0.0   [get_ports ser_data$lane\[*\]]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester holds scan_in and ignores scan_out outside shift, where both are
# timed on tclk. Here they are static, so they are bounded like the
# asynchronous inputs, and hold has no meaning for them.
if {![info exists flow_both_modes]} {
  set scan_inputs  [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_max_delay 895.1 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  set_max_delay 895.1 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The three resets are asynchronous at the pins and each enters through a
# two-stage synchronizer (rst_n on lclk, presetn on pclk, txrst_n on dclk and
# in every lane on txclk). The bound keeps each reset's skew to its
# synchronizers within one lclk period, and hold has no meaning for them.
set async_inputs [get_ports {rst_n presetn txrst_n}]
set_max_delay 895.1 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The APB request crosses from pclk to dclk as a level into a synchronizer,
# with address and data held stable from before it rises until the
# acknowledge falls. The bound keeps the held bits within one lclk period of
# the request, well inside the two dclk cycles of the synchronizer. The only
# pclk to lclk path is a scan chain through its lockup latch, never selected
# with scan_en low, and the same bound covers it because the timer keeps the
# scan flops' SI checks.
set_max_delay 895.1 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {dclk lclk}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {dclk lclk}]

# The acknowledge, the read data held with it and the interrupt return from
# dclk to pclk the same way.
set_max_delay 895.1 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks dclk] -to [get_clocks pclk]

# The link state (the lclk source of the dclk reset) enters pclk through a
# synchronizer.
set_max_delay 895.1 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks pclk]
