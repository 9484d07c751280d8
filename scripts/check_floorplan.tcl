# ==============================================================================
# check_floorplan.tcl
# Placed top and lane against the floorplan rules
# ==============================================================================

# Run in openroad from the project root. The databases and settings files are
# named by CHECK_TOP_ODB, CHECK_TOP_CONFIG, CHECK_LANE_ODB and CHECK_LANE_CONFIG.

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
set top_aspect_range      {2.7 3.3}     ;# die width over height
set top_max_layer         M7
set lane_max_layer        M6
set min_layers            {M1 M2}       ;# lowest signal layer allowed
set lane_count            8
set lane_aspect_range     {1.8 2.2}     ;# lane height over width
set lane_utilization      {52.0 60.0}   ;# percent at placement, target 56
set lane_channel_max      12.0
set lane_band_fraction    [expr {1.0 / 3}]
set strip_height_range    {3.5 6.0}     ;# port-buffer rows under the lanes
set band_height_range     {12.0 20.0}   ;# between the lane row and the memories
set memory_master         fakeram_256x64
set memory_column_count   8
set memory_channel_range  {8.0 12.0}
set keepout_min           1.0           ;# from every macro and lane to any cell
set north_span_fraction   0.5           ;# north pins within this middle share
set south_lane_pins       {txclk txrst_n ser_data*}

set failures {}
set checked  0

proc fail {message} {
  lappend ::failures $message
}

proc pass {} {
  incr ::checked
}

proc rule {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass } else { fail [uplevel 1 [list subst $message]] }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc inside {value range} {
  return [expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}]
}

proc load_block {path} {
  if {![file exists $path]} {
    error "check_floorplan: database $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Plain 'NAME = value', 'export NAME = value' or 'NAME ?= value' lines
proc read_settings {path} {
  if {![file exists $path]} {
    error "check_floorplan: settings file $path does not exist"
  }
  set settings [dict create]
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*(#.*)?$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

proc setting {settings name path} {
  if {![dict exists $settings $name]} {
    fail "$path does not set $name"
    return ""
  }
  return [dict get $settings $name]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { return 99 }
  return $number
}

# Edge of the die that a pin lies on
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return none
}

proc highest_pin_layer {block} {
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} { continue }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  return $highest
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
proc check_lane {odb_path config_path} {
  global lane_max_layer min_layers lane_aspect_range lane_utilization lane_band_fraction south_lane_pins
  set settings [read_settings $config_path]
  set max_layer [setting $settings MAX_ROUTING_LAYER $config_path]
  set min_layer [setting $settings MIN_ROUTING_LAYER $config_path]
  rule {$max_layer == $lane_max_layer} {lane: MAX_ROUTING_LAYER is '$max_layer' in $config_path, must be $lane_max_layer}
  rule {[lsearch -exact $min_layers $min_layer] >= 0} {lane: MIN_ROUTING_LAYER is '$min_layer' in $config_path, must be one of $min_layers}

  set block [load_block $odb_path]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  rule {[inside $aspect $lane_aspect_range]} {lane: outline [um [$die dx]] x [um [$die dy]] um has height/width [format %.2f $aspect], outside $lane_aspect_range}

  # Utilization of the core by cells, taps included
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { continue }
    if {![$inst isPlaced]} { incr unplaced }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  rule {$unplaced == 0} {lane: $unplaced instances are not placed}
  rule {[inside $utilization $lane_utilization]} {lane: utilization [format %.1f $utilization]% is outside $lane_utilization %}

  # Pin sides and layers
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} { continue }
    set name [$bterm getName]
    set expected [expr {[matches_any $name $south_lane_pins] ? "south" : "north"}]
    set side [pin_side $bterm $die]
    rule {$side == $expected} {lane: pin $name is on the $side edge, must be $expected}
  }
  set highest [highest_pin_layer $block]
  rule {$highest <= [layer_number $lane_max_layer]} {lane: a signal pin lies on M$highest, above $lane_max_layer}

  # No M6 wire or supply pin in the north band
  set band_bottom [expr {[$die yMax] - $lane_band_fraction * [$die dy]}]
  set intruders 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        if {[[$box getTechLayer] getName] == "M6" && [$box yMax] > $band_bottom} { incr intruders }
      }
    }
  }
  rule {$intruders == 0} {lane: $intruders M6 supply shapes lie in the north band above [um $band_bottom] um}
  return [list [$die dx] [$die dy]]
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
proc check_top {odb_path config_path} {
  global top_aspect_range top_max_layer min_layers lane_count lane_channel_max strip_height_range \
    band_height_range memory_master memory_column_count memory_channel_range keepout_min \
    north_span_fraction
  set settings [read_settings $config_path]
  set max_layer [setting $settings MAX_ROUTING_LAYER $config_path]
  set min_layer [setting $settings MIN_ROUTING_LAYER $config_path]
  rule {$max_layer == $top_max_layer} {top: MAX_ROUTING_LAYER is '$max_layer' in $config_path, must be $top_max_layer}
  rule {[lsearch -exact $min_layers $min_layer] >= 0} {top: MIN_ROUTING_LAYER is '$min_layer' in $config_path, must be one of $min_layers}
  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set halo [setting $settings $name $config_path]
    rule {[string is double -strict $halo] && $halo >= $keepout_min} {top: $name is '$halo', must be at least $keepout_min um}
  }

  set block [load_block $odb_path]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  rule {[inside $aspect $top_aspect_range]} {top: die [um [$die dx]] x [um [$die dy]] um has width/height [format %.2f $aspect], outside $top_aspect_range}

  # Lane row
  set lanes [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    if {$master_name == "jtx_lane"} {
      if {[regexp {^u_lane(\d+)$} [$inst getName] -> n]} {
        dict set lanes $n $inst
      } else {
        fail "top: lane instance [$inst getName] is not named u_laneN"
      }
    }
  }
  rule {[dict size $lanes] == $lane_count} {top: [dict size $lanes] lanes found, expected $lane_count}
  if {[dict size $lanes] != $lane_count} { return }

  set orient [[dict get $lanes 0] getOrient]
  rule {$orient == "R0" || $orient == "MY"} {top: u_lane0 is in $orient, which moves its north pins off the north edge}
  set lane_y [[dict get $lanes 0] getLocation]
  set lane_y [lindex $lane_y 1]
  for {set n 0} {$n < $lane_count} {incr n} {
    set inst [dict get $lanes $n]
    set box [$inst getBBox]
    rule {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {top: u_lane$n is [$inst getPlacementStatus], not fixed}
    rule {[$inst getOrient] == $orient} {top: u_lane$n is in [$inst getOrient], u_lane0 in $orient}
    rule {[$box yMin] == $lane_y} {top: u_lane$n stands at y [um [$box yMin]], u_lane0 at [um $lane_y] um}
    if {$n > 0} {
      set west [[dict get $lanes [expr {$n - 1}]] getBBox]
      set channel [um [expr {[$box xMin] - [$west xMax]}]]
      rule {$channel > 0 && $channel <= $lane_channel_max} {top: channel between u_lane[expr {$n - 1}] and u_lane$n is $channel um, must be above 0 and at most $lane_channel_max}
    }
  }
  set strip [um [expr {$lane_y - [$core yMin]}]]
  rule {[inside $strip $strip_height_range]} {top: the lane row stands $strip um above the core, outside $strip_height_range}
  set lane_top [[[dict get $lanes 0] getBBox] yMax]

  # Memory row: column j is macro j (rank 0) west of macro j + 8 (rank 1), pins facing
  set memories [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] != $memory_master} { continue }
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $numbers] != 1} {
      fail "top: cannot read an index from [$inst getName]"
      continue
    }
    dict set memories [scan [lindex $numbers 0] %d] $inst
  }
  rule {[dict size $memories] == 2 * $memory_column_count} {top: [dict size $memories] $memory_master instances found, expected [expr {2 * $memory_column_count}]}
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  for {set j 0} {$j < $memory_column_count} {incr j} {
    set rank1_index [expr {$j + $memory_column_count}]
    if {![dict exists $memories $j] || ![dict exists $memories $rank1_index]} {
      fail "top: memory column $j is incomplete"
      continue
    }
    set rank0 [dict get $memories $j]
    set rank1 [dict get $memories $rank1_index]
    set box0 [$rank0 getBBox]
    set box1 [$rank1 getBBox]
    rule {[$box0 yMin] == [$box1 yMin]} {top: memories $j and $rank1_index of column $j are not level}
    rule {[$box0 xMax] < [$box1 xMin]} {top: memory $j (rank 0) is not west of memory $rank1_index (rank 1)}
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    rule {[inside $channel $memory_channel_range]} {top: channel of column $j is $channel um, outside $memory_channel_range}
    rule {[pin_edge $rank0] == "east"} {top: memory $j has its pins on the [pin_edge $rank0] edge, must face the channel (east)}
    rule {[pin_edge $rank1] == "west"} {top: memory $rank1_index has its pins on the [pin_edge $rank1] edge, must face the channel (west)}
    if {$j < $memory_column_count / 2} {
      rule {[$box1 xMax] < $centre} {top: memory column $j is not west of the centre}
    } else {
      rule {[$box0 xMin] > $centre} {top: memory column $j is not east of the centre}
    }
    set band [um [expr {[$box0 yMin] - $lane_top}]]
    rule {[inside $band $band_height_range]} {top: band under memory column $j is $band um, outside $band_height_range}
  }

  # Keep-outs: no cell closer than keepout_min to a macro or lane
  set keepout [expr {round($keepout_min * 1000)}]
  set crowded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout &&
          [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
        lappend crowded "[$inst getName] at [$macro getName]"
      }
    }
  }
  rule {[llength $crowded] == 0} {top: [llength $crowded] cells inside a keep-out, first: [lrange $crowded 0 2]}

  # Ports
  set north_xmin [expr {$centre - $north_span_fraction * [$die dx] / 2}]
  set north_xmax [expr {$centre + $north_span_fraction * [$die dx] / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} { continue }
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    set box [$bterm getBBox]
    if {[regexp {^(?:ser_data|txclk)(\d+)} $name -> n]} {
      set lane_box [[dict get $lanes $n] getBBox]
      rule {$side == "south" && [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]} \
        {top: pin $name is on the $side edge at x [um [$box xMin]] um, must be south under u_lane$n}
    } elseif {$name == "txrst_n"} {
      rule {$side == "south"} {top: pin txrst_n is on the $side edge, must be south}
    } else {
      rule {$side == "north" && [$box xMin] >= $north_xmin && [$box xMax] <= $north_xmax} \
        {top: pin $name is on the $side edge at x [um [$box xMin]] um, must be north between [um $north_xmin] and [um $north_xmax] um}
    }
  }
  set highest [highest_pin_layer $block]
  rule {$highest <= [layer_number $top_max_layer]} {top: a signal pin lies on M$highest, above $top_max_layer}

  # Port buffers of the south pins in the strip under the lane row
  set strays {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(?:ser_data|txclk|txrst_n)} [$bterm getName]] || [$bterm getNet] == "NULL"} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { continue }
      if {[[$inst getBBox] yMax] > $lane_y} { lappend strays [$inst getName] }
    }
  }
  rule {[llength $strays] == 0} {top: [llength $strays] port cells of south pins lie above the strip, first: [lrange $strays 0 2]}
}

# Edge of a placed macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND"} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  if {$west > 0 && $east == 0} { return west }
  if {$east > 0 && $west == 0} { return east }
  return both
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
foreach name {CHECK_TOP_ODB CHECK_TOP_CONFIG CHECK_LANE_ODB CHECK_LANE_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "check_floorplan: FAIL, $name is not set"
    exit 1
  }
}
if {[catch {
  check_lane $::env(CHECK_LANE_ODB) $::env(CHECK_LANE_CONFIG)
  check_top  $::env(CHECK_TOP_ODB)  $::env(CHECK_TOP_CONFIG)
} message]} {
  fail $message
}

foreach message $failures {
  puts "check_floorplan: FAIL $message"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed, $checked passed"
  exit 1
}
puts "check_floorplan: all $checked checks passed"
exit 0
