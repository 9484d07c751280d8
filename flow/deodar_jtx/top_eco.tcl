# ==============================================================================
# top_eco.tcl
# Routed top: slew and hold repaired on the flow's own extraction
# ==============================================================================

# The flow's last repair of slew and hold runs after the global route, on its
# estimate of the wires. Run T15 left 3 macro write data pins at -2.9 ps of
# hold at FF, which its own final extraction showed too, and 9 pins over the
# slew limit in sign-off. This step repairs them on the routed wires: the
# database is extracted once, the extraction is read for each corner, and
# repair_design and repair_timing -hold run with the ECO margins. Only new
# and resized cells are legalized, the others locked. Their nets lose their
# wires, get new guides and are routed in this session, and every other net
# keeps its wire (eco_route.tcl).
#
# It runs after the lane trim (lane_trim.tcl, step 'trim'), on the trimmed
# and routed database, since a trim moves the clock at some lane pins.
#
# Two sessions (LANE_TRIM_STEP): 'extract' writes the extraction, and
# 'repair' reads it and repairs. extract_parasitics re-encodes the wire of
# every net in the database it runs on (run T35: 22,607 of 22,607 wires
# changed). Kept wires so re-encoded broke the repair's detailed route in
# run T34 (1,589,659 markers after one iteration, then "checkConnectivity
# break, net pclk"), so the routing session never extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set spef $::env(RESULTS_DIR)/top_eco.spef
set step $::env(LANE_TRIM_STEP)

# ------------------------------------------------------------------------------
# Extraction, in a session of its own
# ------------------------------------------------------------------------------
if {$step eq "extract"} {
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$step ne "repair"} {
  error "top_eco: LANE_TRIM_STEP must be extract or repair, not '$step'"
}

# ------------------------------------------------------------------------------
# The extraction, read for each corner
# ------------------------------------------------------------------------------
# The SPEF is deleted when the repair has routed, so that a later repair
# cannot read an extraction of another database. A try that stops on
# DRT-1231 writes nothing, so its retry reads the same SPEF.
if {![file exists $spef]} {
  error "top_eco: no extraction $spef; run the step 'extract' first"
}
source $::env(PROJECT_ROOT)/flow/deodar_jtx/eco_route.tcl
eco_snapshot
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set slew_margin $::env(TOP_ECO_SLEW_MARGIN)
set cap_margin  $::env(CAP_MARGIN)

foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

proc summary {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 980 [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
summary "Before the ECO"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)

# repair_design takes a net's wire from its own estimate once it works on the
# net, so a long net that is over the margin only on the extraction is left
# as it is. Run T40 kept the 135 um crossbar net lane_data[394] on an INVx2
# at 320.5 ps against 320 ps, which sign-off failed, and repair_design counted
# it repaired with no cell added or resized. Each driver over the limit less
# the margin on the extraction is therefore moved up its cell family first,
# while the extraction of its net still stands. A family is one function and
# threshold voltage in every drive strength that is not barred.
proc larger_cells {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+)x[0-9]+[a-z0-9]*_(ASAP7_75t_[A-Z]+)$} $name -> function suffix]} {
    return {}
  }
  set area [get_property $lib_cell area]
  set cells {}
  foreach cell [get_lib_cells */${function}x*_$suffix] {
    set candidate [get_name $cell]
    if {![regexp {^(.+)x[0-9]+[a-z0-9]*_(ASAP7_75t_[A-Z]+)$} $candidate -> other_function other_suffix]} { continue }
    if {$other_function ne $function || $other_suffix ne $suffix} { continue }
    if {[get_property $cell area] <= $area || ![sta::equiv_cell_ports $cell $lib_cell]} { continue }
    if {[llength [lmap pattern $::env(DONT_USE_CELLS) {if {[string match $pattern $candidate]} { set pattern } else { continue }}]]} { continue }
    lappend cells [list $candidate [get_property $cell area]]
  }
  return [lmap entry [lsort -real -index 1 [lsort -unique -index 0 $cells]] {lindex $entry 0}]
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Clock gates
# The tree builder buffers a gated branch from its registers' centre, so a
# gate that was placed away from them drives the long net to the branch's
# root on its own. In run T54 the ICGx1 of crossbar output 5 drove 10.4 fF
# at 163 ps of slew, and its 32 registers came 65 ps after the other
# outputs' (top dclk skew 80.4 ps in flat timing). Such a gate moves up the
# ICG family of its threshold voltage, which the flow otherwise bars, until
# its output slew is under the mark.
set gate_mark $::env(TOP_ECO_GATE_SLEW)
set gates 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {^ICGx1_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} { continue }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set start [worst_slew $pin]
  if {$start <= $gate_mark} { continue }
  foreach size {2 3 4 5} {
    replace_cell $cell [lindex [get_lib_cells */ICGx${size}_$suffix] 0]
    if {[worst_slew $pin] <= $gate_mark} { break }
  }
  utl::info FLW 984 [format "%s: clock gate slew %.1f ps on the extraction, %.1f ps with %s" [get_full_name $pin] \
    $start [worst_slew $pin] [get_property $cell ref_name]]
  incr gates
}
utl::info FLW 985 [format "ECO repair: %d clock gates over %.1f ps of slew on the extraction" $gates $gate_mark]

set slew_mark [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}]
set upsized 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[worst_slew $pin] <= $slew_mark} { continue }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {jtx_lane fakeram_256x64}} { continue }
  set start [worst_slew $pin]
  set larger [larger_cells [get_lib_cells -of_objects $cell]]
  foreach master $larger {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    if {[worst_slew $pin] <= $slew_mark} { break }
  }
  utl::info FLW 982 [format "%s: slew %.1f ps on the extraction, %.1f ps with %s" [get_full_name $pin] $start \
    [worst_slew $pin] [get_property $cell ref_name]]
  incr upsized
}
utl::info FLW 983 [format "ECO repair: %d drivers over %.1f ps of slew on the extraction" $upsized $slew_mark]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 981 "ECO repair: [llength $added] cells added, [llength $changed] resized"

# ------------------------------------------------------------------------------
# Placement and guides of the new and resized cells
# ------------------------------------------------------------------------------
set movable [concat $added $changed]
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $movable} { continue }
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
if {[llength $movable]} {
  eco_detailed_route
}
file delete $spef
exit
