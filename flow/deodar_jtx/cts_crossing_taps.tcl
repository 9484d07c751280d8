# ==============================================================================
# cts_crossing_taps.tcl
# Delayed lclk taps for the top's crossing flops
# ==============================================================================

# dclk reaches the top's registers about 120 ps after lclk, as at the lane
# pins, against a limit of 100 ps between the two flops of a crossing pair.
# Every lclk flop that a dclk flop reads, or that reads one, is moved onto a
# tap buffer of its own on its leaf net, which puts it about 30 ps behind the
# rest of the lclk tree. Only data inputs count, since scan paths cross in
# shift alone, where tclk clocks every flop.
set tap_cell $::env(TOP_CTS_TAP_CELL)
set_case_analysis 0 [get_ports test_mode]

set crossing_pins {}
foreach {from to side} {dclk lclk endpoint lclk dclk startpoint} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 10000 -endpoint_path_count 100] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} { continue }
    if {[get_property $endpoint lib_pin_name] ne "D"} { continue }
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} { continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "jtx_lane"} { continue }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
    dict set crossing_pins [get_full_name $clock_pin] 1
  }
}

# Tap buffers, one for each leaf net
set taps {}
foreach name [dict keys $crossing_pins] {
  dict lappend taps [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}

set tap_index 0
foreach net [dict keys $taps] {
  set pins [get_pins [dict get $taps $net]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $tap_cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name crossing_tap_$tap_index -net_name crossing_tap_net_$tap_index
  incr tap_index
}
unset_case_analysis [get_ports test_mode]
utl::info FLW 953 "Crossing taps: $tap_index buffers for [dict size $crossing_pins] lclk flops: [dict keys $crossing_pins]"
