# ==============================================================================
# eco_route.tcl
# Detailed route of an ECO on the routed top, in the ECO's own session
# ==============================================================================

# Sourced by lane_trim.tcl (step 'trim') and top_eco.tcl. eco_snapshot must
# run right after load, before any cell changes, or a changed net would keep
# its old wire.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# ------------------------------------------------------------------------------
# Pins of every net as loaded
# ------------------------------------------------------------------------------
proc eco_snapshot {} {
  set ::eco_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_signal_net $net]} { continue }
    dict set ::eco_pins [$net getName] [eco_net_pins $net]
  }
  utl::info FLW 977 "ECO route: pins of [dict size $::eco_pins] nets taken as loaded"
}

# ------------------------------------------------------------------------------
# Nets listed by DRT-1231
# ------------------------------------------------------------------------------
# make lists each pin that a failed try named in eco_no_access.txt, with the
# backslashes that the router prints, because findITerm needs them for the
# names of array instances. A pin listed twice takes every net of its cell.
proc eco_no_access_nets {} {
  set block [ord::get_db_block]
  set list_file $::env(RESULTS_DIR)/eco_no_access.txt
  set seen {}
  if {[file exists $list_file]} {
    set stream [open $list_file r]
    foreach pin [split [string trim [read $stream]] "\n"] {
      if {$pin ne ""} { dict incr seen $pin }
    }
    close $stream
  }
  set nets {}
  dict for {pin count} $seen {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $pin in the database"
    }
    if {$count > 1} {
      foreach other [[$iterm getInst] getITerms] { lappend nets [$other getNet] }
    } else {
      lappend nets [$iterm getNet]
    }
  }
  return [list [dict size $seen] $nets]
}

# ------------------------------------------------------------------------------
# Wires of changed nets destroyed
# ------------------------------------------------------------------------------
# A net keeps its wire while its pins and their cells' masters, locations and
# orientations are as loaded. Every other signal net, and every net named by
# DRT-1231, loses its wire and is routed again from its guides.
proc eco_destroy_changed {} {
  if {![info exists ::eco_pins]} {
    error "eco_route: no snapshot of the loaded nets (eco_snapshot)"
  }
  lassign [eco_no_access_nets] pin_count listed
  set listed_names {}
  foreach net $listed {
    if {$net ne "NULL" && [eco_signal_net $net]} { dict set listed_names [$net getName] 1 }
  }

  set changed 0
  set destroyed 0
  set kept 0
  set unruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_signal_net $net]} { continue }
    set name [$net getName]
    set same [expr {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]}]
    if {!$same} { incr changed }
    if {[$net getWire] eq "NULL"} { continue }
    if {$same && ![dict exists $listed_names $name]} {
      incr kept
      # A kept wire of a clock root already stands as the router laid it
      # under the tree's non-default rule. Read back with that rule, it gave
      # 268 spacing markers on M1 and M2 on the unchanged routed top (run
      # T31, every marker on one of its 100 ruled nets) that two iterations
      # did not clear, so the rule is taken off the nets that keep their
      # wires.
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr unruled
      }
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  utl::info FLW 978 "ECO route: wires of $destroyed nets destroyed ($changed nets with changed pins, [dict size $listed_names]\
    named by $pin_count pins without access point), $kept nets keep their wires, $unruled of them\
    without the tree's non-default rule"
}

# ------------------------------------------------------------------------------
# Detailed route, fill and database
# ------------------------------------------------------------------------------
# The router reads the kept wires as routed and routes the nets without a
# wire from their guides. With wires kept it names a pin of the scan-enable
# net (DRT-1231) on an unchanged database too, so one retry of the step is
# usual (flow/deodar_jtx.mk).
proc eco_detailed_route {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco_route: the ECO leaves nets unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
