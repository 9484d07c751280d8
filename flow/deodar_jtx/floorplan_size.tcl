# ==============================================================================
# floorplan_size.tcl
# Die and core of deodar_jtx from the lane outline
# ==============================================================================

set db  [ord::get_db]
set lane_master   [$db findMaster jtx_lane]
set memory_master [$db findMaster fakeram_256x64]
if {$lane_master eq "NULL" || $memory_master eq "NULL"} {
  error "floorplan_size: the jtx_lane or fakeram_256x64 abstract is not loaded"
}
set lane_width    [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height   [ord::dbu_to_microns [$lane_master getHeight]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]

set site NULL
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { break }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
proc up_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set margin  $::env(TOP_CORE_MARGIN)
set halo_x  $::env(MACRO_ROWS_HALO_X)
set halo_y  $::env(MACRO_ROWS_HALO_Y)
set channel $::env(TOP_LANE_CHANNEL)
set strip   $::env(TOP_STRIP_HEIGHT)
set band    $::env(TOP_BAND_HEIGHT)

# Width: the lane row, a halo at each end
set row_width  [expr {8 * $lane_width + 7 * $channel}]
set core_width [up_to [expr {$row_width + 2 * $halo_x}] $site_width]

# Height, south to north: port buffer strip, halo, lane row, band, memory row
# with its halo, rounded up to whole rows
set core_height [expr {$strip + $halo_y + $lane_height + $band + [up_to [expr {$memory_height + $halo_y}] $row_height]}]
set core_height [up_to $core_height $row_height]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 902 [format "Lane %.3f x %.3f um, lane row %.3f um, die %.3f x %.3f um (%.2f to 1)" \
  $lane_width $lane_height $row_width $die_width $die_height [expr {$die_width / $die_height}]]
