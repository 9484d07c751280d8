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

proc add_port_buffer {bterm master} {
  upvar block block core core row_height row_height
  set net [$bterm getNet]
  set port [$bterm getName]
  set name "eco_port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]"
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $port_net setSigType [$net getSigType]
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
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO port buffer $name on [$bterm getIoType] $port"
  return $buffer
}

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
  lappend port_buffers [add_port_buffer $bterm $buffer_master]
}
utl::info FLW 951 "ECO port buffers inserted: [llength $port_buffers]"

# Level edits
# A level can name further edits in a file of its own: clock ports to
# buffer, pins to move onto another net, clock pins to delay, clock sinks to
# move beside their leaf buffer, delay chains ahead of input pins and a hold
# margin. Its flavour swaps need no new wires and are made on the routed
# database by eco_finish.tcl.
set eco_clock_ports   {}
set eco_clock_cell    ""
set eco_rewire        {}
set eco_clock_delay   {}
set eco_sink_moves    {}
set eco_sink_delays   {}
set eco_hold_pins     {}
set eco_hold_margin   ""
if {[env_var_exists_and_non_empty ECO_EDITS]} {
  source $::env(ECO_EDITS)
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { eco_fail "no master $name" }
  return $master
}

proc find_iterm {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { eco_fail "no cell for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin" }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  eco_fail "net [$net getName] has no driving cell"
}

# The pin's own place: a block's origin can lie far from its pin, and run
# T11 placed its lanes' input hold buffers at the lanes' corners.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell of the master, placed where the legalizer will find it a site,
# that takes over the pin's net and drives the pin on a net of its own
proc insert_ahead {iterm master name location} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hold delays ahead of the pins of a pattern whose hold slack is under a
# limit (ps) at any loaded corner, taken before other edits leave nets
# without parasitics
foreach {pattern limit count cell} $eco_hold_pins {
  set found 0
  foreach pin [get_pins -hierarchical $pattern] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set location [pin_location $iterm]
    for {set index 0} {$index < $count} {incr index} {
      set name "eco_hold_[regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]_$index"
      insert_ahead $iterm [find_master $cell] $name $location
    }
    incr found
  }
  puts "ECO $found pins of $pattern under $limit ps of hold slack, each behind $count $cell"
}

# Clock ports
foreach port $eco_clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { eco_fail "no port $port" }
  lappend port_buffers [add_port_buffer $bterm [find_master $eco_clock_cell]]
}

# Pins onto another net
set rewired_nets {}
foreach {pin reference} $eco_rewire {
  set iterm [find_iterm $pin]
  set old_net [$iterm getNet]
  set new_net [[find_iterm $reference] getNet]
  $iterm disconnect
  $iterm connect $new_net
  lappend rewired_nets $old_net $new_net
  puts "ECO pin $pin moved from [$old_net getName] to [$new_net getName]"
}

# Clock delays, each placed at the driver of the pin's net
foreach {pin cell} $eco_clock_delay {
  set iterm [find_iterm $pin]
  set driver [net_driver [$iterm getNet]]
  set name "eco_clock_delay_[regsub -all {[^A-Za-z0-9_]} $pin _]"
  insert_ahead $iterm [find_master $cell] $name [$driver getLocation]
  puts "ECO clock delay $cell ahead of $pin"
}

# Clock sinks far from their leaf buffer
set moved_sinks {}
foreach name $eco_sink_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no cell $name" }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  puts "ECO clock sink $name moved from [$inst getLocation] beside [$driver getName] at [$driver getLocation]"
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  lappend moved_sinks $name
}

# Delay chains ahead of input pins
foreach {pin count cell} $eco_sink_delays {
  set iterm [find_iterm $pin]
  set location [pin_location $iterm]
  for {set index 0} {$index < $count} {incr index} {
    set name "eco_hold_[regsub -all {[^A-Za-z0-9_]} $pin _]_$index"
    insert_ahead $iterm [find_master $cell] $name $location
  }
  puts "ECO $count $cell ahead of $pin"
}

# Slew and capacitance repair, with a margin because sign-off extracts the
# new wires itself
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
if {$eco_hold_margin ne ""} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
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
  if {[dict exists $original $name] && [lsearch -exact $moved_sinks $name] < 0 &&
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
  if {![dict exists $original $name] || [lsearch -exact $moved_sinks $name] >= 0} continue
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
foreach net $rewired_nets {
  dict set rerouted [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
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

# On a small block every signal wire can go, and the router lays the whole
# block again from the guides. An incremental route of the lane left 46
# markers between kept wires and new ones that no later iteration cleared.
if {[env_var_equals ECO_REROUTE all]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict set rerouted [$net getName] $net
    }
  }
  utl::info FLW 955 "ECO every signal wire taken out: [dict size $rerouted] nets"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# New cells get their supplies before routing, so that the router sees
# their rails as part of VDD and VSS. global_connect skips dont_touch cells.
foreach buffer $port_buffers {
  $buffer setDoNotTouch 0
}
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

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

# With every wire taken out, the flow's own route stages take the placed
# database from here. This session's router laid no min-area patches, and
# sign-off found 6,899 M2 wires under the minimum area in the lane.
if {[env_var_equals ECO_REROUTE all]} {
  puts "ECO PASS"
  exit 0
}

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

proc route_markers {} {
  set markers {}
  if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type*" $line]} {
        lappend markers {}
      } elseif {[regexp {^\s*srcs:} $line]} {
        lset markers end [regexp -all -inline {net:(\S+)} $line]
      }
    }
    close $report
  }
  return $markers
}

# Markers left between kept wires and new ones are cleared by taking out
# the wires of every net that a marker names, and routing again.
set markers [route_markers]
for {set round 1} {[llength $markers] > 0 && $round <= 2 && ![env_var_equals ECO_REROUTE all]} {incr round} {
  set names {}
  foreach marker $markers {
    foreach {match name} $marker {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        dict set names [$net getName] 1
      }
    }
  }
  utl::info FLW 956 "ECO route round [expr {$round + 1}]: [llength $markers] markers, wires of [dict size $names] nets taken out"
  if {[dict size $names] == 0} break
  file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
  tee -file $::env(LOG_DIR)/eco_detailed_route_$round.log $route_command
  set markers [route_markers]
}
set markers [llength $markers]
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
