# ==============================================================================
# lane_trim.tcl
# Routed top: each lane's dclk-to-lclk pin offset trimmed
# ==============================================================================

# The lane trunks have equal arms, yet their routed wires are not alike:
# run T12 read the lclk pins of lanes 6 and 7 34 ps ahead of lanes 2 and 3
# on its extraction, dclk within 8 ps, so the offsets spread over 29 ps. A
# trial global route after the tree did not foresee it (lanes 4 and 5 came
# latest there and early once routed), so each lane is trimmed here, on the
# routed database and its own extraction. A lane whose offset is over the
# target gets buffers ahead of its lclk pin's driver, one under it gets them
# on dclk. Only the late clock of each lane moves, so the latest lclk and
# dclk pins, which set the insertion at the lane flops, stay where they are.
source $::env(SCRIPTS_DIR)/load.tcl
set step  $::env(LANE_TRIM_STEP)
set needs $::env(RESULTS_DIR)/lane_trim_needs.tcl
set routing_odb eco_routing.odb
set no_access $::env(RESULTS_DIR)/eco_no_access.txt

# ------------------------------------------------------------------------------
# Detailed route of the ECO
# ------------------------------------------------------------------------------
# The trim, and the repair of top_eco.tcl after it, leave their new and
# moved cells' nets without wires in eco_routing.odb. The route is a step of
# its own, so that it can run again. The router can stop with DRT-1231 (a
# pin without access point) on a net that the ECO did not touch; make then
# lists such pins in eco_no_access.txt and runs this step again on the same
# database, with the wires of their nets destroyed (a pin listed twice: the
# wires of every net on its cell). The guides stay in the database, so those
# nets are routed in them.
if {$step eq "route"} {
  if {![file exists $::env(RESULTS_DIR)/$routing_odb]} {
    utl::info FLW 977 "ECO route: no cell was added or changed, nothing to route"
    exit
  }
  load_design $routing_odb 6_1_fill.sdc
  set block [ord::get_db_block]
  if {![grt::have_routes]} {
    error "lane_trim: $routing_odb has no global route"
  }
  set seen {}
  if {[file exists $no_access]} {
    set stream [open $no_access r]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pins {
      if {$pin eq ""} { continue }
      dict incr seen $pin
    }
  }
  set destroyed {}
  dict for {pin count} $seen {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "lane_trim: no pin $pin in the database"
    }
    set nets [list [$iterm getNet]]
    if {$count > 1} {
      set nets [lmap other [[$iterm getInst] getITerms] {$other getNet}]
    }
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend destroyed [$net getName]
      }
    }
  }
  utl::info FLW 975 "ECO route: [dict size $seen] pins without access point listed, wires of [llength [lsort -unique $destroyed]] nets destroyed"

  set route_args [list -output_drc $::env(REPORTS_DIR)/lane_trim_drc.rpt -verbose 1]
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "lane_trim: the ECO leaves the top not fully routed"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl

  set names [lmap inst [$block getInsts] {$inst getName}]
  utl::info FLW 974 [format "ECO routed, with %d trim buffers" [llength [lsearch -all -glob $names clock_trim_*]]]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file delete $needs $::env(RESULTS_DIR)/$routing_odb
  exit
}

load_design 6_1_fill.odb 6_1_fill.sdc

set target     $::env(TOP_CTS_DCLK_OFFSET)
set tolerance  $::env(TOP_TRIM_TOLERANCE)
set trim_cells $::env(TOP_CTS_TRIM_CELLS)
set block      [ord::get_db_block]

# ------------------------------------------------------------------------------
# Offsets on the routed wires
# ------------------------------------------------------------------------------
# Measured as the tree step balances: slow corner, no derate, test_mode low
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc extracted {} {
  set spef $::env(RESULTS_DIR)/lane_trim.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_worst_slack -max
}

set lanes [lsort [lmap cell [get_cells -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]
# Taken at the output of the pin's driver, as the flat timing check reads it
proc pin_arrival {lane clock} {
  set net [get_nets -of_objects [get_pins $lane/$clock]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_property $driver arrival_max_rise]
}
proc offsets {label} {
  set result {}
  foreach lane $::lanes {
    set offset [expr {[pin_arrival $lane dclk] - [pin_arrival $lane lclk]}]
    dict set result $lane $offset
    utl::info FLW 970 [format "%s %s: lclk %.1f ps, dclk %.1f ps, offset %.1f ps" \
      $label $lane [pin_arrival $lane lclk] [pin_arrival $lane dclk] $offset]
  }
  return $result
}

# The extraction and the placement estimate can't share one session
# (EST-0104), so the offsets are measured in a step of their own, before
# and after the trim, and the trim step reads what the first one asked.
if {$step eq "measure" || $step eq "check"} {
  extracted
  set work {}
  set worst 0.0
  dict for {lane offset} [offsets [expr {$step eq "measure" ? "Routed" : "Trimmed"}]] {
    set worst [expr {max($worst, abs($offset - $target))}]
    if {abs($offset - $target) <= $tolerance} { continue }
    dict set work $lane [list [expr {$offset > $target ? "lclk" : "dclk"}] [expr {abs($offset - $target)}]]
  }
  if {$step eq "check"} {
    utl::info FLW 973 [format "Lane offsets within %.1f ps of %s ps after the trim" $worst $target]
    exit
  }
  set stream [open $needs w]
  puts $stream [list set work $work]
  close $stream
  if {![dict size $work]} {
    utl::info FLW 971 "Every lane offset lies within $tolerance ps of $target ps; nothing to trim."
  }
  exit
}
if {$step ne "trim"} {
  error "lane_trim: LANE_TRIM_STEP must be measure, trim, route or check, not '$step'"
}
source $needs
file delete $::env(RESULTS_DIR)/$routing_odb
if {![dict size $work]} {
  exit
}
# ------------------------------------------------------------------------------
# Trim chains
# ------------------------------------------------------------------------------
# Each buffer's delay is taken from the placement estimate, before and after
# it goes in, and set against the delay that the extraction asks for. The
# buffers stand at the pin's driver, ahead of its input. On the routed
# database the estimate runs once (again it stops with EST-0104) and then
# follows each edit by itself. The chains are found first, taken out, and
# put in again once the incremental global route has started.
estimate_parasitics -placement
report_worst_slack -max

proc driver_of {lane clock} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $lane/$clock]] \
    -filter "direction == output"]]
}

proc size_for {cell lane clock goal} {
  set best_master ""
  set best_error 0.0
  foreach master $::trim_cells {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set error [expr {abs([pin_arrival $lane $clock] - $goal)}]
    if {$best_master eq "" || $error < $best_error} {
      set best_master $master
      set best_error  $error
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best_master] 0]
  return $best_error
}

# Buffers go in at the driver's input, so each chain lists its cells from
# the driver back towards the trunk
proc insert_ahead {leaf master location name} {
  set input [get_pins [get_full_name $leaf]/A]
  set buffer [insert_buffer -buffer_cell $master -load_pins $input -location $location \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}

proc leaf_location {leaf} {
  lassign [[[ord::get_db_block] findInst [get_full_name $leaf]] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set chains {}
dict for {lane entry} $work {
  lassign $entry clock need
  set goal [expr {[pin_arrival $lane $clock] + $need}]
  set leaf [driver_of $lane $clock]
  set location [leaf_location $leaf]
  set names {}
  for {set index 0} {$index < 4} {incr index} {
    set short [expr {$goal - [pin_arrival $lane $clock]}]
    if {$short <= $tolerance / 3.0} { break }
    set name [insert_ahead $leaf [lindex $trim_cells 0] $location clock_trim_${clock}_${lane}_$index]
    if {[size_for [get_cells $name] $lane $clock $goal] >= $short} {
      remove_buffers $name
      break
    }
    lappend names $name
    set leaf [get_cells $name]
  }
  set masters [lmap name $names {get_property [get_cells $name] ref_name}]
  dict set chains $lane [list $clock $masters]
  utl::info FLW 972 [format "%s %s: %.1f ps asked, %.1f ps found with %s" $lane $clock $need \
    [expr {[pin_arrival $lane $clock] - $goal + $need}] [expr {[llength $masters] ? $masters : "no buffer"}]]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched_nets {}
set new_cells {}
dict for {lane entry} $chains {
  lassign $entry clock masters
  set leaf [driver_of $lane $clock]
  set location [leaf_location $leaf]
  set index 0
  foreach master $masters {
    lappend touched_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $leaf]/A]]]
    set name [insert_ahead $leaf $master $location clock_trim_${clock}_${lane}_$index]
    lappend new_cells $name
    lappend touched_nets [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set leaf [get_cells $name]
    incr index
  }
}

# ------------------------------------------------------------------------------
# Placement and routing of the new buffers
# ------------------------------------------------------------------------------
# Only the new buffers move: every other cell is locked while they are
# legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_cells} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl

# Routed in the step 'route', from this database, after the repair of
# top_eco.tcl
file delete $no_access
utl::info FLW 976 "Lane trim: [llength $new_cells] buffers placed, [llength [lsort -unique $touched_nets]] nets to route"
write_db $::env(RESULTS_DIR)/$routing_odb
