# ==============================================================================
# cts_report.tcl
# Clock arrivals, offsets, skew, slack and cell shares
# ==============================================================================

# Run with one corner loaded (CORNERS=slow or CORNERS=fast), as sign-off
# times them, so that a divided clock's latency is that corner's alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(JTX_CONSTRAINTS_DIR)/deodar_jtx_func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]
set ::corner $corner
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted"
} elseif {![string match 4_* $::env(REPORT_ODB)] && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "cts_report: $::env(REPORT_ODB), corner $corner, $parasitics parasitics"

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Arrivals are read without the OCV derates, as the budgets are written.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {jtx_lane fakeram_256x64}} { continue }
    if {[string match *divider* [get_full_name $pin]]} { continue }
    lappend pins $pin
  }
  return $pins
}

proc spread {label pins} {
  set values {}
  foreach pin $pins {
    lappend values [list [arrival $pin] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set total 0.0
  foreach value $values { set total [expr {$total + [lindex $value 0]}] }
  set low  [lindex $values 0]
  set high [lindex $values end]
  puts [format "cts_report: %-22s %5d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps (earliest %s, latest %s)" \
    $label [llength $values] [lindex $low 0] [expr {$total / [llength $values]}] [lindex $high 0] \
    [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram_256x64]

# The lane flops sit at the pin plus the lane view's own clock tree path,
# read from this corner's view
proc lane_tree {clock} {
  set lib_file ""
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[string match *jtx_lane_${::corner}.lib $file]} { set lib_file $file }
  }
  if {$lib_file eq ""} { return {0.0 0.0} }
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  set text [string range $text [string first "pin(\"$clock\")" $text] end]
  set result {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    set value 0.0
    regexp $pattern $text -> value
    lappend result $value
  }
  return $result
}
set tree [dict create lclk [lane_tree lclk] dclk [lane_tree dclk]]
puts [format "cts_report: lane view clock tree paths: lclk %.1f to %.1f ps, dclk %.1f to %.1f ps" \
  {*}[dict get $tree lclk] {*}[dict get $tree dclk]]

puts "cts_report: lane clock pins, and lane flops from the view (ps)"
puts [format "cts_report: %-8s %8s %8s %8s %8s %14s %14s" lane lclk dclk offset txclk "lclk flops" "dclk flops"]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]
foreach lane $lanes {
  set lclk  [arrival [get_pins $lane/lclk]]
  set dclk  [arrival [get_pins $lane/dclk]]
  set txclk [arrival [get_pins $lane/txclk]]
  lassign [dict get $tree lclk] lclk_low lclk_high
  lassign [dict get $tree dclk] dclk_low dclk_high
  puts [format "cts_report: %-8s %8.1f %8.1f %8.1f %8.1f %6.1f-%6.1f %6.1f-%6.1f" $lane $lclk $dclk [expr {$dclk - $lclk}] $txclk \
    [expr {$lclk + $lclk_low}] [expr {$lclk + $lclk_high}] [expr {$dclk + $dclk_low}] [expr {$dclk + $dclk_high}]]
}

foreach clock {lclk dclk pclk} {
  spread "$clock registers" [register_clock_pins $clock]
}
spread "memory clock pins" [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" -hierarchical *] -filter "name == clk"]
puts [format "cts_report: divider clock pin %.1f ps" [arrival [get_pins {u_clock_reset/divider$_DFF_P_/CLK}]]]

# Crossing pairs: every lclk and dclk flop pair joined by a data path
# The path objects are read before any arrival, since a new query frees them.
puts "cts_report: crossing pairs (launch, capture, capture minus launch)"
set pairs {}
foreach {from to} {lclk dclk dclk lclk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 10000 -endpoint_path_count 100] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {[get_property $endpoint is_port] || [get_property $startpoint is_port]} { continue }
    if {[get_property $endpoint lib_pin_name] ne "D"} { continue }
    set launch  [get_full_name [get_cells -of_objects $startpoint]]
    set capture [get_full_name [get_cells -of_objects $endpoint]]
    dict set pairs "$from $launch $to $capture" 1
  }
}
foreach key [dict keys $pairs] {
  lassign $key from launch to capture
  if {[get_property [get_cells $launch] ref_name] eq "jtx_lane"} { continue }
  if {[get_property [get_cells $capture] ref_name] eq "jtx_lane"} { continue }
  set launch_arrival  [arrival [get_pins -of_objects [get_cells $launch] -filter "is_clock==1"]]
  set capture_arrival [arrival [get_pins -of_objects [get_cells $capture] -filter "is_clock==1"]]
  puts [format "cts_report:   %s %s to %s %s: %.1f, %.1f, %+.1f ps" $from $launch $to $capture \
    $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}]]
}

# Derates back for slack
read_sdc $::env(JTX_CONSTRAINTS_DIR)/deodar_jtx_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
proc clock_summary {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  set worst [find_timing_paths -path_group $clock -path_delay $delay]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set where [expr {[llength $worst] ? [get_full_name [get_property [lindex $worst 0] endpoint]] : "-"}]
  puts [format "cts_report: %-5s %-8s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints  (%s)" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $clock $wns $total [llength $paths] $where]
}
foreach delay {max min} {
  foreach clock {lclk dclk pclk txclk0 txclk1 txclk2 txclk3 txclk4 txclk5 txclk6 txclk7} {
    clock_summary $clock $delay
  }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Hold buffers are the repair's hold* instances and every delay cell.
set logic_area 0.0
set hold_area  0.0
set clock_area 0.0
set cells 0
set hold_cells 0
set slvt_cells 0
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} { continue }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_SL $name]} { incr slvt_cells }
  set leaf [lindex [split [$inst getName] /] end]
  if {[string match hold* $leaf] || [string match divider_delay* $leaf] || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf* $leaf] || [string match *_drive* $leaf] || [string match *_trunk_* $leaf] \
      || [string match *_riser_* $leaf] || [string match *_branch $leaf] || [string match clock_delay* $leaf] \
      || [string match crossing_tap* $leaf]} {
    incr clock_cells
    set clock_area [expr {$clock_area + $area}]
  }
}
puts [format "cts_report: %d cells, %.1f um2; hold buffers and delay cells %d, %.1f um2 (%.2f%% of area); SLVT %d (%.2f%% of cells); clock tree cells %d, %.1f um2" \
  $cells $logic_area $hold_cells $hold_area [expr {100.0 * $hold_area / $logic_area}] $slvt_cells \
  [expr {100.0 * $slvt_cells / $cells}] $clock_cells $clock_area]
