# ==============================================================================
# layout_shares.tcl
# Hold and SLVT cell shares, lane utilization, lane channels
# ==============================================================================

# The final databases of both levels are read in one openroad session,
# without timing. The last line is the verdict.

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
set lane_hold_share_max    8.0    ;# % of cell area
set top_hold_share_max     10.0   ;# % of cell area
set slvt_share_max         25.0   ;# % of cells
set lane_utilization       56.0   ;# % of the core, routed
set lane_utilization_span  3.0
set lane_channel_max       12.0   ;# um between neighbouring lanes
set lane_count             8

set misses 0

source [file join [file dirname [file normalize [info script]]] cell_classes.tcl]

proc say {text} {
  puts "layout_shares: $text"
}

proc miss {text} {
  incr ::misses
  puts "layout_shares: FAIL $text"
}

proc load_block {variable name} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "database $path does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $name} {
    error "database $path does not hold $name"
  }
  say "$name: $path"
  return [$chip getBlock]
}

proc report_level {level figures hold_limit} {
  global slvt_share_max
  set cells [dict get $figures cells]
  set area [dict get $figures area]
  set hold_share [expr {100.0 * [dict get $figures hold_area] / $area}]
  set slvt_share [expr {100.0 * [dict get $figures slvt] / $cells}]
  say [format "%-10s %8d cells  %10.1f um2  hold cells %5d  %8.1f um2  %5.2f%% of area (limit %.0f)  SLVT %6d  %5.2f%% of cells (limit %.0f)" \
    $level $cells $area [dict get $figures hold_cells] [dict get $figures hold_area] $hold_share $hold_limit \
    [dict get $figures slvt] $slvt_share $slvt_share_max]
  if {[dict size [dict get $figures masters]]} {
    say "$level hold cells by master: [join [lmap {name count} [dict get $figures masters] {format "%s %d" $name $count}] {, }]"
  }
  if {$hold_share >= $hold_limit} {
    miss [format "%s: hold buffers and delay cells are %.2f%% of cell area, limit under %.0f%%" $level $hold_share $hold_limit]
  }
  if {$slvt_share > $slvt_share_max} {
    miss [format "%s: SLVT cells are %.2f%% of cells, limit %.0f%%" $level $slvt_share $slvt_share_max]
  }
}

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
proc check_lane {block} {
  global lane_hold_share_max lane_utilization lane_utilization_span
  set figures [cell_figures $block]
  report_level jtx_lane $figures $lane_hold_share_max

  # Utilization as the floorplan counts it: every placed cell but fill and
  # decap, taps included, over the core
  set placed_area 0.0
  set unplaced 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller]} { continue }
    if {![$instance isPlaced]} { incr unplaced }
    set placed_area [expr {$placed_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set utilization [expr {100.0 * $placed_area / $core_area}]
  say [format "jtx_lane   core %.2f x %.2f um, cells %.1f um2, utilization %.2f%% (target %.0f +/- %.0f)" \
    [microns $block [$core dx]] [microns $block [$core dy]] $placed_area $utilization $lane_utilization $lane_utilization_span]
  if {$unplaced > 0} {
    miss "jtx_lane: $unplaced instances are not placed"
  }
  if {abs($utilization - $lane_utilization) > $lane_utilization_span} {
    miss [format "jtx_lane: utilization %.2f%%, outside %.0f +/- %.0f%%" $utilization $lane_utilization $lane_utilization_span]
  }
  return $figures
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
proc check_top {block lane_figures} {
  global top_hold_share_max slvt_share_max lane_channel_max lane_count
  set figures [cell_figures $block]
  report_level deodar_jtx $figures $top_hold_share_max

  # Lane row and the channels between neighbours
  set lanes {}
  foreach instance [dict get $figures blocks] {
    if {[[$instance getMaster] getName] ne "jtx_lane"} { continue }
    set box [$instance getBBox]
    lappend lanes [list [microns $block [$box xMin]] [microns $block [$box xMax]] \
      [microns $block [$box yMin]] [microns $block [$box yMax]] [$instance getName]]
  }
  if {[llength $lanes] != $lane_count} {
    miss "deodar_jtx: [llength $lanes] jtx_lane instances, expected $lane_count"
  }
  set lanes [lsort -real -index 0 $lanes]
  set names [lmap lane $lanes {lindex $lane 4}]
  set expected {}
  for {set index 0} {$index < [llength $lanes]} {incr index} { lappend expected u_lane$index }
  if {$names ne $expected} {
    miss "deodar_jtx: lanes from west to east are '$names', expected '$expected'"
  }
  set widths {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    lassign [lindex $lanes [expr {$index - 1}]] west_min west_max west_low west_high west_name
    lassign [lindex $lanes $index] east_min east_max east_low east_high east_name
    set channel [expr {$east_min - $west_max}]
    lappend widths [format %.2f $channel]
    if {abs($east_low - $west_low) > 0.001 || abs($east_high - $west_high) > 0.001} {
      miss [format "deodar_jtx: %s (y %.3f to %.3f) is not in one row with %s (y %.3f to %.3f)" \
        $east_name $east_low $east_high $west_name $west_low $west_high]
    }
    if {$channel < 0.0} {
      miss [format "deodar_jtx: %s overlaps %s by %.2f um" $east_name $west_name [expr {-$channel}]]
    } elseif {$channel > $lane_channel_max} {
      miss [format "deodar_jtx: channel between %s and %s is %.2f um, limit %.0f" $west_name $east_name $channel $lane_channel_max]
    }
  }
  say "deodar_jtx channels between lanes, west to east (um): [join $widths {, }] (limit $lane_channel_max)"

  # SLVT over the block, with each lane copy counted
  if {![dict size $lane_figures]} {
    error "no lane figures for the block's SLVT share"
  }
  set count [llength $lanes]
  set cells [expr {[dict get $figures cells] + $count * [dict get $lane_figures cells]}]
  set slvt  [expr {[dict get $figures slvt] + $count * [dict get $lane_figures slvt]}]
  set share [expr {100.0 * $slvt / $cells}]
  say [format "block      %8d cells with %d lanes, SLVT %d, %.2f%% of cells (limit %.0f)" $cells $count $slvt $share $slvt_share_max]
  if {$share > $slvt_share_max} {
    miss [format "block: SLVT cells are %.2f%% of cells, limit %.0f%%" $share $slvt_share_max]
  }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
# Each level on its own, so that one missing database leaves the other's figures
set lane_figures {}
if {[catch {
  set lane_figures [check_lane [load_block SHARES_LANE_ODB jtx_lane]]
} message]} {
  miss "cannot run: $message"
}
if {[catch {
  check_top [load_block SHARES_TOP_ODB deodar_jtx] $lane_figures
} message]} {
  miss "cannot run: $message"
}
if {$misses == 0} {
  puts "LAYOUT_SHARES PASS"
} else {
  puts "LAYOUT_SHARES FAIL: $misses misses"
  exit 1
}
