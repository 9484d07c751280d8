# ==============================================================================
# grt_offsets.tcl
# Lane offsets set on the global route
# ==============================================================================

# A session of its own after the global route, so that the measuring
# constraints below end with it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Each lane's dclk-to-lclk offset is brought to the target on the global
# route's parasitics, before detailed routing, by the sizes of the lane's two
# drivers. It is read at the drivers' outputs, at the slow corner, without
# derates and with test_mode low, as the routed top's trim step and the tree
# step read it. A driver's size moves its own stage and, through its input,
# the trunk stage above it: a BUFx16f in place of the BUFx24 brings its pin
# 13 to 15 ps earlier on run T22's global route, since the trunk leaf sees
# less load, and no net is added. Buffers inserted ahead of a driver instead came out 1.5 to
# 4 times slower on the global route than the placement estimate that sized
# them (run T23). Sizes are chosen on the global route itself, lane by lane,
# and the rounds repeat because two lanes share each trunk leaf.
set ::target       $::env(TOP_CTS_DCLK_OFFSET)
set ::tolerance    $::env(TOP_GRT_OFFSET_TOLERANCE)
set ::driver_cells $::env(TOP_CTS_LANE_DRIVER_CELLS)
set ::slew_rise    $::env(TOP_LANE_PIN_SLEW_RISE)

set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set ::lanes [lsort [lmap cell [get_cells -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]

proc lane_driver {lane clock} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $lane/$clock]] \
    -filter "direction == output"]]
}

proc pin_arrival {lane clock} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $lane/$clock]] -filter "direction == output"]
  return [get_property $driver arrival_max_rise]
}

proc pin_slew {lane clock} {
  return [get_property [get_pins $lane/$clock] slew_max_rise]
}

# A slower edge at a lane pin delays the lane's own tree behind it, which
# the offset at the pin does not show, so no size may raise a pin's slew by
# more than the limit over the driver that the tree step planted
proc slew_ok {lane clock} {
  return [expr {[pin_slew $lane $clock] <= [dict get $::planted_slew $lane $clock] + $::slew_rise}]
}

proc offsets {label} {
  set result {}
  set arrivals {lclk {} dclk {}}
  foreach lane $::lanes {
    set lclk [pin_arrival $lane lclk]
    set dclk [pin_arrival $lane dclk]
    dict set result $lane [expr {$dclk - $lclk}]
    dict lappend arrivals lclk $lclk
    dict lappend arrivals dclk $dclk
    utl::info FLW 990 [format "%s %s: lclk %.1f ps, dclk %.1f ps, offset %.1f ps (%s, %s)" $label $lane $lclk $dclk \
      [expr {$dclk - $lclk}] [get_property [lane_driver $lane lclk] ref_name] [get_property [lane_driver $lane dclk] ref_name]]
  }
  set spreads [lmap clock {lclk dclk} {
    set values [lsort -real [dict get $arrivals $clock]]
    format "%s %.1f to %.1f ps" $clock [lindex $values 0] [lindex $values end]
  }]
  utl::info FLW 994 "$label lane pins: [join $spreads {, }]"
  return $result
}

# The offset's error comes first. A lane's distance from the mean arrivals
# weighs a tenth as much, so that the lanes also close up on one another.
proc size_lane {lane lclk_goal} {
  set lclk_driver [lane_driver $lane lclk]
  set dclk_driver [lane_driver $lane dclk]
  set best {}
  set best_cost 0.0
  foreach lclk_master $::driver_cells {
    replace_cell $lclk_driver [lindex [get_lib_cells */$lclk_master] 0]
    if {![slew_ok $lane lclk]} { continue }
    foreach dclk_master $::driver_cells {
      replace_cell $dclk_driver [lindex [get_lib_cells */$dclk_master] 0]
      if {![slew_ok $lane dclk]} { continue }
      set lclk [pin_arrival $lane lclk]
      set dclk [pin_arrival $lane dclk]
      set cost [expr {abs($dclk - $lclk - $::target) \
        + 0.1 * (abs($lclk - $lclk_goal) + abs($dclk - $lclk_goal - $::target))}]
      if {![llength $best] || $cost < $best_cost} {
        set best [list $lclk_master $dclk_master]
        set best_cost $cost
      }
    }
  }
  replace_cell $lclk_driver [lindex [get_lib_cells */[lindex $best 0]] 0]
  replace_cell $dclk_driver [lindex [get_lib_cells */[lindex $best 1]] 0]
}

estimate_parasitics -global_routing
report_worst_slack -max
set ::planted_slew {}
foreach lane $::lanes {
  foreach clock {lclk dclk} {
    dict set ::planted_slew $lane $clock [pin_slew $lane $clock]
  }
}
set lclk_goal [expr {[tcl::mathop::+ {*}[lmap lane $::lanes {pin_arrival $lane lclk}]] / [llength $::lanes]}]
set rounds $::env(TOP_GRT_OFFSET_ROUNDS)
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set work {}
  dict for {lane offset} [offsets "Global route, round $round,"] {
    if {abs($offset - $::target) > $::tolerance} { lappend work $lane }
  }
  if {![llength $work]} { break }
  if {$round > $rounds} {
    utl::warn FLW 991 "Lane offsets still outside $::tolerance ps of $::target ps after $rounds rounds: $work"
    break
  }

  # Every lane is sized again in each round, since its neighbour's input
  # loads the same trunk leaf
  foreach lane $::lanes {
    size_lane $lane $lclk_goal
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
