# ============================================================================
# eco.tcl
# Electrical repair on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------

read_db $::env(ECO_SOURCE_DB)
read_sdc $::env(ECO_SOURCE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The sign-off extraction of each corner is preferred, since the repair has
# to hold on the figures that sign-off reads. The flow's own SPEF serves when
# no sign-off run has been made since the database was written.
foreach {corner signoff_corner} {slow SS fast FF} {
  set spef [file join $::env(ECO_SPEF_DIR) $signoff_corner.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_SOURCE_DB)]} {
    set spef $::env(ECO_SPEF)
  }
  puts "ECO parasitics $corner: $spef"
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin  $::env(ECO_CAP_MARGIN)

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

proc eco_figures {label} {
  puts "ECO $label: setup [sta::format_time [sta::worst_slack_cmd max] 2],\
    hold [sta::format_time [sta::worst_slack_cmd min] 2],\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

eco_figures "before (extracted)"
report_check_types -max_slew -max_capacitance -violators

# Every cell of the routed database with its master and place, so that what
# the ECO changes can be told apart afterwards
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Port buffers
# A port whose net reaches anything but buffers and inverters gets a buffer
# of its own beside the pin. Clock ports are left to the tree.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  eco_fail "no master $::env(ECO_PORT_BUFFER_CELL)"
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
  if {[lsearch -exact $clock_nets $net] >= 0} continue
  if {[llength [$net getBTerms]] != 1} continue

  set bare 0
  foreach iterm [$net getITerms] {
    if {![buffer_like [$iterm getInst]]} { set bare 1 }
  }
  if {!$bare} continue

  set port [$bterm getName]
  set name "eco_port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  # Placed at the pin, inside the core, for the legalizer to finish
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "ECO port buffer $name on [$bterm getIoType] $port"
}
utl::info FLW 951 "ECO port buffers inserted: [llength $port_buffers]"

# Slew and capacitance repair, with a margin because sign-off extracts the
# new wires itself
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

# Every cell that the ECO kept is locked, so that only new and resized cells
# move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] &&
      [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
utl::info FLW 952 "ECO cells new or resized: [llength $changed]"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} continue
  lassign [dict get $original $name] master location status
  if {$master eq [[$inst getMaster] getName]} {
    if {[$inst getLocation] ne $location} { incr moved }
    $inst setPlacementStatus $status
  }
}
if {$moved > 0} {
  eco_fail "$moved unchanged cells moved in legalization"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The wires of every net that reaches a new or resized cell, or a cell next
# to one, are taken out, and the router lays them again from the new guides.
proc release_nets {inst} {
  upvar rerouted rerouted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set rerouted [dict create]
set halo_x [expr {4 * $site_width}]
set halo_y [expr {$row_height / 2}]
set windows {}
foreach inst $changed {
  release_nets $inst
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      release_nets $inst
      incr neighbours
      break
    }
  }
}
utl::info FLW 953 "ECO nets rerouted: [dict size $rerouted], from [llength $changed] changed and $neighbours neighbouring cells"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The flow sets the end iteration for its route stage only. Without it the
# router stopped after four iterations with 46 markers left.
if {![env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter 64
}
write_db $::env(RESULTS_DIR)/eco_placed.odb

# The router can stop with DRT-1231 (a pin without access point) on a net
# that the ECO left alone. That cell's nets are then rerouted too, and the
# router runs again from the start.
set route_log $::env(LOG_DIR)/eco_detailed_route.log
set route_command [concat detailed_route $route_args]
for {set attempt 1} {1} {incr attempt} {
  file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {![catch {tee -file $route_log $route_command} error]} break
  if {$attempt >= 3} { eco_fail "detailed route: $error" }
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set blocked 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [string map {\\ {}} [file dirname $pin]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $pin]]
    }
    if {$inst eq "NULL"} { eco_fail "detailed route: no cell for $pin" }
    release_nets $inst
    incr blocked
  }
  if {$blocked == 0} { eco_fail "detailed route: $error" }
  utl::info FLW 954 "ECO detailed route attempt $attempt stopped on $blocked pins without access"
}

set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $report
}
if {![design_is_routed]} {
  eco_fail "nets left unrouted"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# global_connect skips dont_touch cells, which left the port buffers
# without supplies.
filler_placement $::env(FILL_CELLS)
foreach buffer $port_buffers {
  $buffer setDoNotTouch 0
}
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
check_placement

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

# Global-route estimates after detailed routing read setup +134 ps and hold
# -26 ps, far from any extraction, so the routed database is extracted as in
# the final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco.spef
eco_figures "after (flow extraction)"
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb

if {$markers > 0} {
  eco_fail "$markers routing violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
puts "ECO PASS"
