# ============================================================================
# deodar_jtx_flow.sdc
# Top-level constraints for the flow, both modes at once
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
source [file join $constraints_dir deodar_jtx_func.sdc]


# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name tclk -period 10000.0 -waveform {0 5000.0} [get_ports tclk]
set_clock_uncertainty -setup 300.0 [get_clocks tclk]
set_clock_uncertainty -hold  8.0   [get_clocks tclk]

# The shift clock never runs together with the functional clocks.
set_clock_groups -physically_exclusive -group [get_clocks tclk] \
  -group [get_clocks {lclk dclk pclk txclk*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in[*] scan_en}]
set shift_outside [at_mean_arrival tclk]
set_input_delay  {*}$shift_outside -max 3000.0 $scan_inputs
set_input_delay  {*}$shift_outside -min 0.0    [get_ports scan_en]

# The scan inputs' hold is repaired here against an earlier arrival than
# sign-off's (0 ps) by a flow-only margin of 25 ps, on top of the hold
# margin of the flow's settings. In run T15 the 13 scan inputs into the
# lanes' scan_in pins read met after the global route's repair, -11.2 ps in
# the flow's own final extraction at FF and -21.1 ps in sign-off, whose
# one-corner session puts the reference register 10.8 ps earlier than this
# two-corner session. Shift setup has a 3.0 ns budget at a 10 ns period,
# and in func these ports carry only the asynchronous-input bound.
set_input_delay  {*}$shift_outside -min -25.0  [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0    [get_ports {scan_out[*]}]

# Functional ports in shift
# Sign-off's shift mode times the functional ports on tclk too, with the
# shift budget, so the flow repairs their hold there. Without this SYSREF
# and trigger needed delay cells by ECO (run T11).
set shift_inputs  [get_ports {sysref trigger psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set shift_outputs [get_ports {dclk_phase pready pslverr prdata[*] irq}]
set_input_delay  {*}$shift_outside -max 3000.0 -add_delay $shift_inputs
set_input_delay  {*}$shift_outside -min 0.0    -add_delay $shift_inputs
set_output_delay {*}$shift_outside -max 3000.0 -add_delay $shift_outputs
set_output_delay {*}$shift_outside -min 0.0    -add_delay $shift_outputs
