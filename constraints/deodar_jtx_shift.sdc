# ============================================================================
# deodar_jtx_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name tclk -period 10000.0 -waveform {0 5000.0} [get_ports tclk]

set_clock_uncertainty -setup 300.0 [get_clocks tclk]
set_clock_uncertainty -hold  8.0   [get_clocks tclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test controls high: every root mux (lclk, dclk and pclk at
# the top, txclk in each lane) passes tclk, and every scan flop takes its
# scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift. test_mode has
# already taken them off every root, and the unscanned divider is their only
# other load.
set_case_analysis 0 [get_ports {lclk pclk txclk0 txclk1 txclk2 txclk3 txclk4 txclk5 txclk6 txclk7}]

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
# Shift interface
# ----------------------------------------------------------------------------

# Every port is timed on tclk with the shift budget of 3.0 ns, scan ports
# and the functional ports that the chains pass by alike.
set shift_inputs [get_ports {scan_in[*] sysref trigger psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set shift_outputs [get_ports {scan_out[*] dclk_phase pready pslverr prdata[*] irq ser_data*}]
set shift_outside [at_mean_arrival tclk]
set_input_delay  {*}$shift_outside -max 3000.0 $shift_inputs
set_input_delay  {*}$shift_outside -min 0.0    $shift_inputs
set_output_delay {*}$shift_outside -max 3000.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0    $shift_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The three resets are asynchronous at the pins and each enters through a
# two-stage synchronizer, here on the test clock. The bound keeps each reset's
# skew to its synchronizers within one lclk period, and hold has no meaning
# for them.
set async_inputs [get_ports {rst_n presetn txrst_n}]
set_max_delay 895.1 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
