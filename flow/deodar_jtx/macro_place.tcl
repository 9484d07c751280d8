# ==============================================================================
# macro_place.tcl
# Lane row and sample-memory row of deodar_jtx
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------
set strip_height       $::env(TOP_STRIP_HEIGHT)   ;# port buffers along the south edge
set lane_channel       $::env(TOP_LANE_CHANNEL)   ;# between neighbouring lanes, at most 12
set band_height        $::env(TOP_BAND_HEIGHT)    ;# between the lane row and the memory row
set ::memory_channel   10.0                       ;# between the facing pin edges of a pair
set crossbar_gap_min   80.0    ;# central gap of the memory row
set lane_count         8
set ::column_count     8

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_xmin [ord::dbu_to_microns [$core xMin]]
set core_ymin [ord::dbu_to_microns [$core yMin]]
set core_xmax [ord::dbu_to_microns [$core xMax]]
set core_ymax [ord::dbu_to_microns [$core yMax]]
set halo_x    $::env(MACRO_ROWS_HALO_X)
set halo_y    $::env(MACRO_ROWS_HALO_Y)
set ::site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Hooks are sourced inside a proc, so the values that procs share are global
proc on_site {value} {
  return [expr {round($value / $::site_width) * $::site_width}]
}

# Instances of one master, keyed by the single number in their name
proc instances_by_index {master_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master_name} { continue }
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $numbers] != 1} {
      error "macro_place: cannot read an index from [$inst getName] ($master_name)"
    }
    set index [scan [lindex $numbers 0] %d]
    if {[dict exists $found $index]} {
      error "macro_place: index $index of $master_name is used twice"
    }
    dict set found $index $inst
  }
  return $found
}

# ------------------------------------------------------------------------------
# Lane row
# ------------------------------------------------------------------------------
# Lane 0 is placed west, all lanes in R0, so that every lane has its north pins
# towards the memories and its serializer pins on the south edge.
set lanes [instances_by_index jtx_lane]
if {[dict size $lanes] != $lane_count} {
  error "macro_place: found [dict size $lanes] jtx_lane instances, expected $lane_count"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set row_width   [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set row_room    [expr {$core_xmax - $core_xmin - 2 * $halo_x}]
if {$row_width > $row_room + 0.001} {
  error [format "macro_place: the lane row needs %.3f um and the core has %.3f um, %.3f um short" \
    $row_width $row_room [expr {$row_width - $row_room}]]
}

set lane_x [on_site [expr {($core_xmin + $core_xmax - $row_width) / 2}]]
set lane_y [expr {$core_ymin + $strip_height + $halo_y}]
for {set n 0} {$n < $lane_count} {incr n} {
  set inst [dict get $lanes $n]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0
  set lane_x [expr {$lane_x + $lane_width + $lane_channel}]
}

# ------------------------------------------------------------------------------
# Memory row
# ------------------------------------------------------------------------------
# Column j holds macro j (rank 0, mirrored so its pins face east) and macro
# j + 8 (rank 1, pins west) across one channel. Pairs stand back to back with
# only their halos between them, so that no short rows are left without taps.
set memories [instances_by_index fakeram_256x64]
if {[dict size $memories] != 2 * $::column_count} {
  error "macro_place: found [dict size $memories] fakeram_256x64 instances, expected [expr {2 * $::column_count}]"
}
set memory_master [[dict get $memories 0] getMaster]
set ::memory_width  [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set pair_width    [expr {2 * $::memory_width + $::memory_channel}]
set pair_pitch    [on_site [expr {$pair_width + 2 * $halo_x + $::site_width / 2}]]

set memory_y [expr {$lane_y + $lane_height + $band_height}]
if {$memory_y + $memory_height + $halo_y > $core_ymax} {
  error [format "macro_place: the memory row ends at %.3f um, above the core (%.3f um)" \
    [expr {$memory_y + $memory_height + $halo_y}] $core_ymax]
}

set group_width [expr {3 * $pair_pitch + $pair_width}]
set crossbar_gap [expr {$core_xmax - $core_xmin - 2 * $halo_x - 2 * $group_width}]
if {$crossbar_gap < $crossbar_gap_min} {
  error [format "macro_place: the crossbar gap is %.3f um, less than %.1f um" $crossbar_gap $crossbar_gap_min]
}

proc place_pair {memories column x y} {
  set rank0 [dict get $memories $column]
  set rank1 [dict get $memories [expr {$column + $::column_count}]]
  place_macro -macro_name [$rank0 getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$rank1 getName] \
    -location [list [on_site [expr {$x + $::memory_width + $::memory_channel}]] $y] -orientation R0
}

set west_x [on_site [expr {$core_xmin + $halo_x}]]
set east_x [on_site [expr {$core_xmax - $halo_x - $group_width}]]
for {set j 0} {$j < 4} {incr j} {
  place_pair $memories $j [expr {$west_x + $j * $pair_pitch}] $memory_y
  place_pair $memories [expr {$j + 4}] [expr {$east_x + $j * $pair_pitch}] $memory_y
}

puts [format "macro_place: lane row %.3f um wide at y %.3f um, memory row at y %.3f um, crossbar gap %.3f um" \
  $row_width $lane_y $memory_y $crossbar_gap]
