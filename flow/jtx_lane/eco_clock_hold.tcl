# ============================================================================
# eco_clock_hold.tcl
# The ECO's detailed route with the lane's clock trees held as they stand
# ============================================================================

# Sourced by eco.tcl after eco_route.tcl. eco_held_clock_nets and
# eco_move_unreachable run once every new cell is placed, before the changed
# nets lose their wires (a moved cell's nets then count as changed);
# eco_route_holding_clocks once the incremental global route has ended.
#
# A clock-tree net (signal type CLOCK: the lclk, dclk and txclk trees, the
# test clock's shared trees, the injector and FIFO entry gates' trees and
# the crossing taps) whose pins the ECO did not change keeps its wires: it
# is made a special net for the detailed route, which then reads its wires
# as fixed shapes and routes around them. The leaves that gain the new
# registers' clock pins have changed pins; they lost their wires with the
# other changed nets and are routed as the ECO's own nets. Signal nets are
# routed as before: a net with unchanged pins keeps its wire as a normal
# net.
#
# The router stores access points on each pin it reads, and does so on a
# special net's pins as well, where it stops (dbITerm::setAccessPoint). So
# pin access runs first with every net normal, and the route runs without
# it. The guides of a held net are cleared, so that the router does not
# take it for a net to route.

# Pins of the new cells under a held clock wire
# ----------------------------------------------------------------------------
# A pin of a new cell is taken as reachable where some part of it, at least
# one M2 track wide, is free of every held clock shape on M1 and V1 and has
# its M2 track above it free of held M2 shapes. A cell with a pin that is
# not reachable is moved to another free site (eco_move_unreachable).

proc eco_wire_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { error "eco: a block via on [$net getName]" }
        lassign [$box getViaXY] vx vy
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in $layers} {
            lappend shapes [list $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc eco_overlaps {a b spacing} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $spacing && $bx0 < $ax1 + $spacing &&
                $ay0 < $by1 + $spacing && $by0 < $ay1 + $spacing}]
}

# Held clock shapes on M1, V1 and M2, in bins of 2 um
proc eco_index_held_shapes {held} {
  set ::eco_held_bins [dict create]
  set count 0
  foreach net $held {
    foreach shape [eco_wire_shapes $net {M1 V1 M2}] {
      lassign $shape layer x0 y0 x1 y1
      for {set bx [expr {$x0 / 2000}]} {$bx <= $x1 / 2000} {incr bx} {
        for {set by [expr {$y0 / 2000}]} {$by <= $y1 / 2000} {incr by} {
          dict lappend ::eco_held_bins "$bx,$by" [list [$net getName] {*}$shape]
        }
      }
      incr count
    }
  }
  return $count
}

proc eco_held_near {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set bx [expr {($x0 - 200) / 2000}]} {$bx <= ($x1 + 200) / 2000} {incr bx} {
    for {set by [expr {($y0 - 200) / 2000}]} {$by <= ($y1 + 200) / 2000} {incr by} {
      if {[dict exists $::eco_held_bins "$bx,$by"]} {
        foreach shape [dict get $::eco_held_bins "$bx,$by"] {
          if {$shape ni $found} { lappend found $shape }
        }
      }
    }
  }
  return $found
}

# The M2 tracks (horizontal) of the lane's track grid
proc eco_m2_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M2]
  set grid [$block findTrackGrid $layer]
  return [$grid getGridY]
}

# A box of the cell's master in the lane's coordinates
proc eco_placed_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0     { set box [list $x0 $y0 $x1 $y1] }
    MX     { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY     { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    R180   { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
}

# Returns the names of the cell's pins that no router can reach
proc eco_unreachable_pins {inst} {
  set tech [[ord::get_db] getTech]
  set spacing [[$tech findLayer M1] getSpacing]
  set m2_width [[$tech findLayer M2] getWidth]
  set m2_spacing [[$tech findLayer M2] getSpacing]
  set blocked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M1"} { continue }
        lappend pin_boxes [eco_placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
    if {![llength $pin_boxes]} { continue }
    set reachable 0
    foreach pin_box $pin_boxes {
      set near [eco_held_near $pin_box]
      lassign $pin_box px0 py0 px1 py1
      foreach track $::eco_m2_tracks {
        if {$track < $py0 || $track > $py1} { continue }
        # A via spot on this track: the pin's M1 there, the V1 and the M2
        # track over it must be free of held shapes
        set spot [list $px0 [expr {$track - $m2_width / 2}] $px1 [expr {$track + $m2_width / 2}]]
        set free 1
        foreach shape $near {
          lassign $shape net layer x0 y0 x1 y1
          set other [list $x0 $y0 $x1 $y1]
          if {$layer in {M1 V1} && [eco_overlaps $spot $other $spacing]} { set free 0; break }
          if {$layer eq "M2" && [eco_overlaps $spot $other $m2_spacing]} { set free 0; break }
        }
        if {$free} { set reachable 1; break }
      }
      if {$reachable} { break }
    }
    if {!$reachable} { lappend blocked [[$iterm getMTerm] getName] }
  }
  return $blocked
}

# ----------------------------------------------------------------------------
# New cells with an unreachable pin move to another free site
# ----------------------------------------------------------------------------
# A placement blockage covers each such cell's place, the cell is placed
# again with every other cell locked, and the test is repeated, at most four
# times. No held clock net is released: a cell that finds no reachable site
# stops the ECO.
proc eco_move_unreachable {cells} {
  set block [ord::get_db_block]
  set blockages {}
  for {set round 1} {$round <= 4} {incr round} {
    set blocked {}
    foreach inst $cells {
      set pins [eco_unreachable_pins $inst]
      if {[llength $pins]} {
        lappend blocked $inst
        utl::warn FLW 952 "ECO: [$inst getName] has pins [join $pins {, }] under held clock wires at\
          ([expr {[lindex [$inst getLocation] 0] / 1000.0}], [expr {[lindex [$inst getLocation] 1] / 1000.0}])"
      }
    }
    if {![llength $blocked]} {
      foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
      utl::info FLW 953 "ECO: every pin of the [llength $cells] new cells is reachable beside the held clock wires\
        ([expr {$round - 1}] rounds of moves)"
      return [expr {$round - 1}]
    }
    if {$round == 4} {
      error "eco: [llength $blocked] new cells keep pins under held clock wires after three moves"
    }
    foreach inst $blocked {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      eco_clear_fillers [dict create [$inst getName] [$inst getLocation]] [expr {6 * 1000}] [expr {1080}]
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst in $blocked} { continue }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach inst $blocked {
      utl::info FLW 954 [format "ECO: %s moved to (%.2f, %.2f)" [$inst getName] \
        [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Held clock nets
# ----------------------------------------------------------------------------
proc eco_held_clock_nets {} {
  set held {}
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} { continue }
    set name [$net getName]
    set same [expr {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]}]
    if {!$same} { lappend leaves $name; continue }
    if {[$net getWire] eq "NULL"} {
      error "eco: the clock net $name lost its wire though its pins did not change"
    }
    lappend held $net
  }
  utl::info FLW 955 "ECO route: [llength $held] clock nets held with their wires; [llength $leaves] clock nets\
    with changed pins are routed: $leaves"
  return $held
}

proc eco_route_holding_clocks {held} {
  foreach net $held {
    if {[$net getWire] eq "NULL"} {
      error "eco: the held clock net [$net getName] lost its wire (named by DRT-1231?)"
    }
  }
  set access_args {}
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 -no_pin_access]
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  pin_access {*}$access_args
  foreach net $held {
    $net clearGuides
    $net setSpecial
  }
  detailed_route {*}$route_args
  foreach net $held { $net clearSpecial }
  if {![design_is_routed]} {
    error "eco_route: the ECO leaves nets unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
