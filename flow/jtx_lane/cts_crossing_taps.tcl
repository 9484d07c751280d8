# ============================================================================
# cts_crossing_taps.tcl
# Delayed lclk taps for the lclk-dclk crossing flops
# ============================================================================

# dclk reaches the lane pins 120 ps after lclk, and the lane's lclk tree makes
# up only about 45 ps of that, so the crossing pairs stood up to 78 ps apart
# against a limit of 85. Every lclk flop of a crossing pair is therefore moved
# onto a tap buffer of its own on its leaf net, about 30 ps behind the rest of
# the lclk tree and still within the domain's 80 ps of skew.
set crossing_pins {}
foreach {from to side} {dclk lclk endpoint lclk dclk startpoint} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue

    # Scan paths (SI) cross only in shift, where tclk clocks every flop.
    if {$side eq "endpoint" && [get_property $pin lib_pin_name] ne "D"} continue
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    dict set crossing_pins [get_full_name $clock_pin] 1
  }
}

# Tap buffers, one for each leaf net
set taps {}
foreach name [dict keys $crossing_pins] {
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  dict lappend taps $net $name
}

set tap_index 0
foreach net [dict keys $taps] {
  set pins [dict get $taps $net]
  insert_buffer -buffer_cell $::env(LANE_CTS_TAP_CELL) -net [get_nets $net] -load_pins [get_pins $pins] \
    -buffer_name crossing_tap_$tap_index -net_name crossing_tap_net_$tap_index
  incr tap_index
}
utl::info FLW 933 "Crossing taps: $tap_index buffers for [dict size $crossing_pins] lclk flops"

detailed_placement
source $::env(JTX_LANE_POST_CTS_TCL)
