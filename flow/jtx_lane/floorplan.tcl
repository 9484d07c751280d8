# ============================================================================
# floorplan.tcl
# Lane keep-outs and placement bands
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# North M6 band
# ----------------------------------------------------------------------------

# The top runs crossbar outputs over the lane row on M6 in the north third,
# so the lane keeps every M6 wire and strap out of it (pdn.tcl as well).
set band_bottom [expr {[$die yMin] + 2 * ([$die yMax] - [$die yMin]) / 3}]
set m6 [$tech findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] $band_bottom [$die xMax] [$die yMax]

# ----------------------------------------------------------------------------
# Placement bands
# ----------------------------------------------------------------------------

# The data enters north on dclk and leaves south on txclk. Units sit in bands
# in that order, each band as tall as its share of the grouped cell area.
# The global placer keeps cells of no band out of every band, so a channel of
# at least four rows below each band holds them (clock muxes, glue). Repair
# and tree buffers join no band and the legalizer may put them anywhere.
set bands {
  dclk_units   {u_input/* u_scrambler/* u_data_injector/* u_regs/*}
  crossing     {u_crossing/*}
  lclk_units   {u_builder/* u_block_injector/* u_gearbox/*}
  txclk_units  {u_phase_fifo/*}
}

proc band_members {block patterns} {
  set members {}
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 921 "Placement band pattern $pattern matches no instance."
    }
  }
  return $members
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_band {block name insts lower upper} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set core [$block getCoreArea]
  odb::dbBox_create $region [$core xMin] $lower [$core xMax] $upper
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 923 [format "Band %-18s %5d cells, y %6.2f to %6.2f um" $name [llength $insts] \
    [expr {double($lower) / $dbu}] [expr {double($upper) / $dbu}]]
}

# Serializer output registers
# Each ser_data bit is driven by a register, perhaps through an inverter or a
# buffer. Those cells go to a strip along the south edge, under their pins.
set registers {}
foreach cell [all_registers -cells] { dict set registers [sta::sta_to_db_inst $cell] 1 }

set output_cells {}
foreach port [get_ports ser_data*] {
  set net [$block findNet [get_full_name $port]]
  set stage 0
  while {$net ne "NULL" && $stage < 3} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend output_cells $driver
    if {[dict exists $registers $driver]} break
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    set net $input_net
    incr stage
  }
}
set output_cells [lsort -unique $output_cells]
set output_registers 0
foreach inst $output_cells {
  if {[dict exists $registers $inst]} { incr output_registers }
}
if {$output_registers != [llength [get_ports ser_data*]]} {
  utl::error FLW 922 "Found $output_registers ser_data output registers, expected one a bit."
}

# Band members
set members {}
set grouped $output_cells
foreach {name patterns} $bands {
  set insts {}
  foreach inst [band_members $block $patterns] {
    if {$inst ni $output_cells} { lappend insts $inst }
  }
  dict set members $name $insts
  lappend grouped {*}$insts
}
set free_area [expr {[cells_area [$block getInsts]] - [cells_area $grouped]}]

# Heights in rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_rows [expr {[$core dy] / $row_height}]
set strip_rows [expr {int(ceil(2.0 * [cells_area $output_cells] / [$core dx] / $row_height))}]
set channel_count [expr {[llength $bands] / 2}]
set channel_rows [expr {max(4, int(ceil(2.0 * $free_area / $channel_count / [$core dx] / $row_height)))}]
set band_rows [expr {$core_rows - $strip_rows - $channel_count * $channel_rows}]

set band_area 0.0
foreach {name patterns} $bands {
  set band_area [expr {$band_area + [cells_area [dict get $members $name]]}]
}

# Bands from north to south, then the strip
set top [$core yMax]
foreach {name patterns} $bands {
  set insts [dict get $members $name]
  set rows [expr {int(round($band_rows * [cells_area $insts] / $band_area))}]
  set bottom [expr {max($top - $rows * $row_height, [$core yMin] + ($strip_rows + $channel_rows) * $row_height)}]
  make_band $block $name $insts $bottom $top
  set top [expr {$bottom - $channel_rows * $row_height}]
}
make_band $block ser_data_registers $output_cells [$core yMin] [expr {[$core yMin] + $strip_rows * $row_height}]
