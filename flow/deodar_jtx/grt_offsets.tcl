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
# the trunk leaf above it, by -6 to +24 ps on run T22's global route, and no
# net is added, so the guides stay as routed. Buffers inserted ahead of a
# driver instead came out 1.9 to 8 times slower on the global route than the
# placement estimate that sized them (run T24).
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

# Parasitics of the global route
# After replace_cell the resizer estimates the resized cell's nets again
# without their routes, which on run T22 read a driver's pin 10 to 17 ps
# early, so every trial is read on a fresh estimate of the whole top.
proc trial_arrival {lane clock master} {
  replace_cell [lane_driver $lane $clock] [lindex [get_lib_cells */$master] 0]
  estimate_parasitics -global_routing
  return [list [pin_arrival $lane $clock] [pin_slew $lane $clock]]
}

# Each driver's sizes are tried with the lane's other driver as it stands,
# and the pair is chosen as if the two did not interact, since they drive
# separate nets. The offset's error comes first. A lane's distance from the
# mean arrivals weighs a tenth as much, so that the lanes also close up on
# one another.
proc size_lane {lane lclk_goal} {
  set trials {}
  foreach clock {lclk dclk} {
    set planted [get_property [lane_driver $lane $clock] ref_name]
    foreach master $::driver_cells {
      lassign [trial_arrival $lane $clock $master] arrival slew
      if {$slew <= [dict get $::planted_slew $lane $clock] + $::slew_rise} {
        dict set trials $clock $master $arrival
      }
    }
    replace_cell [lane_driver $lane $clock] [lindex [get_lib_cells */$planted] 0]
  }

  set best {}
  set best_cost 0.0
  dict for {lclk_master lclk} [dict get $trials lclk] {
    dict for {dclk_master dclk} [dict get $trials dclk] {
      set cost [expr {abs($dclk - $lclk - $::target) \
        + 0.1 * (abs($lclk - $lclk_goal) + abs($dclk - $lclk_goal - $::target))}]
      if {![llength $best] || $cost < $best_cost} {
        set best [list $lclk_master $dclk_master]
        set best_cost $cost
      }
    }
  }
  replace_cell [lane_driver $lane lclk] [lindex [get_lib_cells */[lindex $best 0]] 0]
  replace_cell [lane_driver $lane dclk] [lindex [get_lib_cells */[lindex $best 1]] 0]
  estimate_parasitics -global_routing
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

  # Only the lanes outside the tolerance are sized again, and each round
  # reads the lanes anew, since two lanes share each trunk leaf. A round
  # that moves no size would repeat itself, so the rounds end there.
  set sizes_before [lmap lane $work {list [get_property [lane_driver $lane lclk] ref_name] [get_property [lane_driver $lane dclk] ref_name]}]
  foreach lane $work {
    size_lane $lane $lclk_goal
  }
  set sizes_after [lmap lane $work {list [get_property [lane_driver $lane lclk] ref_name] [get_property [lane_driver $lane dclk] ref_name]}]
  if {$sizes_after eq $sizes_before} {
    utl::warn FLW 991 "Lane offsets still outside $::tolerance ps of $::target ps after round $round, which moved no size: $work"
    break
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
