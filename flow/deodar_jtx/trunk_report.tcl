# ==============================================================================
# trunk_report.tcl
# Each lane's lclk and dclk path from its branch gate, stage by stage
# ==============================================================================

# Run with one corner loaded (CORNERS=slow), as cts_report.tcl is. For each
# lane clock pin the path is walked back from the pin through the trunk's
# buffers to the branch gate; each stage prints its cell, location, arrival
# at the output, whether its wire is routed, and its guides by layer, so that two lanes' arms can be set side by side.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(JTX_CONSTRAINTS_DIR)/deodar_jtx_func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ($::env(REPORT_SPEF))"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  error "trunk_report: $::env(REPORT_ODB) has no global route"
}
puts "trunk_report: $::env(REPORT_ODB), corner [lindex $::env(CORNERS) 0], $parasitics parasitics"

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc guide_layers {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double($::dbu)}]
    set layer [[$guide getLayer] getName]
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  set words {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend words [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [join $words ", "]
}

proc wire_state {net} {
  return [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set lanes [lsort [lmap cell [get_cells -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]
foreach clock {lclk dclk} {
  foreach lane $lanes {
    puts [format "trunk_report: %s %s pin %.1f ps" $lane $clock [arrival [get_pins $lane/$clock]]]
    set pin [get_pins $lane/$clock]
    for {set depth 0} {$depth < 24} {incr depth} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} { break }
      set cell [get_cells -of_objects $driver]
      set inst [$block findInst [get_full_name $cell]]
      lassign [$inst getLocation] x y
      set db_net [$block findNet [get_full_name $net]]
      puts [format "trunk_report:   %-40s %-22s (%6.1f, %6.1f)  out %6.1f ps  net %-34s %s; guides %s" \
        [get_full_name $cell] [get_property $cell ref_name] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
        [arrival $driver] [get_full_name $net] [wire_state $db_net] [guide_layers $db_net]]
      if {[string match *lane_branch* [get_full_name $cell]]} { break }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} { break }
      set pin $inputs
    }
  }
}
exit
