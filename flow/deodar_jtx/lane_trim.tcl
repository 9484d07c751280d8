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
# target gets buffers between its lclk pin and the pin's driver, one under
# it gets them on dclk. Only the late clock of each lane moves, so the latest
# lclk and dclk pins, which set the insertion at the lane flops, stay where
# they are.
source $::env(SCRIPTS_DIR)/load.tcl
set step  $::env(LANE_TRIM_STEP)
set needs $::env(RESULTS_DIR)/lane_trim_needs.tcl

load_design 6_1_fill.odb 6_1_fill.sdc

set target     $::env(TOP_CTS_DCLK_OFFSET)
set tolerance  $::env(TOP_TRIM_TOLERANCE)
set min_step   $::env(TOP_TRIM_MIN_STEP)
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
    if {abs($offset - $target) <= max($tolerance, $min_step / 2.0)} { continue }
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
    utl::info FLW 971 [format "Every lane offset lies within %.2f ps of %s ps; nothing to trim." \
      [expr {max($tolerance, $min_step / 2.0)}] $target]
  }
  exit
}
if {$step ne "trim"} {
  error "lane_trim: LANE_TRIM_STEP must be measure, trim or check, not '$step'"
}
source $needs
if {![dict size $work]} {
  exit
}

# Taken ahead of the sizing search, which puts in and takes out trial buffers
source $::env(PROJECT_ROOT)/flow/deodar_jtx/eco_route.tcl
eco_snapshot

# ------------------------------------------------------------------------------
# Trim chains
# ------------------------------------------------------------------------------
# Each buffer's delay is taken from the placement estimate, before and after
# it goes in, and set against the delay that the extraction asks for. The
# buffers stand at the pin's driver, after its output. On the routed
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

# Buffers go in at the lane's pins, after the driver, so each chain lists
# its cells from the driver towards the lane. Two lanes' drivers share one
# trunk net, which a buffer at a driver's input would change, and the ECO
# route lays a changed net again: in run T54 lanes 6 and 7 asked 12.4 and
# 10.9 ps that way and moved by 30.7 and 26.9 ps. The net from a driver to
# its lane is about 3 um long and serves that lane alone.
proc insert_at_pins {lane clock master location name} {
  set net [get_nets -of_objects [get_pins $lane/$clock]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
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
  set location [leaf_location [driver_of $lane $clock]]
  set names {}
  for {set index 0} {$index < 4} {incr index} {
    set short [expr {$goal - [pin_arrival $lane $clock]}]
    if {$short <= $tolerance / 3.0} { break }
    set name [insert_at_pins $lane $clock [lindex $trim_cells 0] $location clock_trim_${clock}_${lane}_$index]
    if {[size_for [get_cells $name] $lane $clock $goal] >= $short} {
      remove_buffers $name
      break
    }
    lappend names $name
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
set new_cells {}
dict for {lane entry} $chains {
  lassign $entry clock masters
  set location [leaf_location [driver_of $lane $clock]]
  set index 0
  foreach master $masters {
    set name [insert_at_pins $lane $clock $master $location clock_trim_${clock}_${lane}_$index]
    lappend new_cells $name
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

eco_destroy_changed
global_route -end_incremental
source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
utl::info FLW 976 "Lane trim: [llength $new_cells] buffers placed"
eco_detailed_route
file delete $needs
