# ==============================================================================
# eco_route.tcl
# Detailed route of an ECO on the routed top, in the ECO's own session
# ==============================================================================

# Sourced by lane_trim.tcl (step 'trim') and top_eco.tcl once their cells
# are placed and the incremental global route has started. It can stop
# with DRT-1231 (a pin
# without access point) on a net that the ECO did not touch; make then
# lists the pin in eco_no_access.txt and runs the step again, and
# eco_destroy_no_access destroys the wires of the listed pins' nets (of
# every net on the pin's cell for a pin listed twice) before the global
# route ends, so that they get new guides and are routed again.

proc eco_destroy_no_access {} {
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
  set destroyed {}
  dict for {pin count} $seen {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $pin in the database"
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
}

proc eco_detailed_route {} {
  # Every signal wire is destroyed and the guides kept: the router has no
  # incremental mode, and on wires left in place its first iteration read
  # over 350,000 violations in a trial on the routed lane. From the guides
  # alone it routes as the flow's own detailed route does, and the nets that
  # the ECO did not change keep their guides.
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 978 "ECO route: wires of $count nets destroyed, guides kept"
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
