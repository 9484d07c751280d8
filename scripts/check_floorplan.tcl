# ==============================================================================
# check_floorplan.tcl
# Placed lane and top against the floorplan rules
# ==============================================================================

# Run in openroad from the project root. CHECK_LEVELS names the levels (lane,
# top or both). Each level needs CHECK_<LEVEL>_ODB and CHECK_<LEVEL>_CONFIG,
# and the top CHECK_TOP_STAGE (floorplan or placed). A level's pins and cells
# are judged only once they are placed, so a top at floorplan is held to its
# outline, macros, rows and settings.

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
set min_layer             M2
set lane_max_layer        M6
set top_max_layer         M7

set lane_aspect_range     {1.95 2.05}   ;# height over width, 1:2
set lane_utilization_pct  56
set lane_utilization_span  4.0          ;# +/- points around the placed target
set lane_growth_range      {1.0 1.3}    ;# area added by repair and the clock tree
set lane_band_fraction    [expr {1.0 / 3}]
set lane_output_reach     5.4           ;# ser_data registers from the south core edge
set lane_north_pins       {in_data* in_valid in_ready cfg_* align_* trigger_* lclk dclk tclk
                           lrst_n drst_n test_mode scan_en scan_in* scan_out*}
set lane_south_pins       {txclk txrst_n ser_data*}

set top_aspect_range      {2.7 3.3}     ;# width over height, about 3:1
set lane_count            8
set lane_channel_max      12.0
set strip_height_range    {3.5 8.0}     ;# port buffer rows and halo under the lane row
set band_height_range     {12.0 20.0}   ;# between the lane row and the memory row
set memory_master         fakeram_256x64
set memory_column_count   8
set memory_channel_range  {8.0 12.0}    ;# between the facing pin edges of a pair
set memory_halo           2.0
set lane_halo             0.0           ;# no row or cell over a lane
set north_span_fraction   0.5           ;# north pins within this middle share of the edge

set chain_count           4
set chain_balance         0.10          ;# each chain within this share of the mean

# ------------------------------------------------------------------------------
# Bookkeeping
# ------------------------------------------------------------------------------
set failures {}
set checked  0
set notes    {}

proc fail {message} {
  lappend ::failures $message
  incr ::checked
}

proc rule {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

proc note {message} {
  lappend ::notes $message
}

proc um {value} {
  return [expr {double($value) / $::dbu_per_micron}]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu_per_micron)}]
}

proc inside {value range} {
  return [expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}]
}

proc load_block {path} {
  if {![file exists $path]} {
    error "database $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip == "NULL"} {
    error "database $path holds no design"
  }
  set block [$chip getBlock]
  set ::dbu_per_micron [$block getDbUnitsPerMicron]
  return $block
}

# Plain 'NAME = value', 'export NAME = value' or 'NAME ?= value' lines
proc read_settings {path} {
  if {![file exists $path]} {
    error "settings file $path does not exist"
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
    return "(not set in $path)"
  }
  return [dict get $settings $name]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { return 99 }
  return $number
}

proc is_supply {object} {
  return [expr {[$object getSigType] in {POWER GROUND}}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Edge of the die that a placed pin lies on
proc pin_side {bterm die} {
  if {[$bterm getFirstPinPlacementStatus] == "NONE" || [llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Lowest and highest layer of the signal pins
proc pin_layers {block} {
  set lowest 99
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} { continue }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set number [layer_number [[$box getTechLayer] getName]]
        set lowest [expr {min($lowest, $number)}]
        set highest [expr {max($highest, $number)}]
      }
    }
  }
  return [list $lowest $highest]
}

proc routing_settings {level settings path max_layer} {
  set min_setting [setting $settings MIN_ROUTING_LAYER $path]
  set max_setting [setting $settings MAX_ROUTING_LAYER $path]
  rule {$min_setting == $::min_layer} {$level: MIN_ROUTING_LAYER is '$min_setting' in $path, must be $::min_layer}
  rule {$max_setting == $max_layer} {$level: MAX_ROUTING_LAYER is '$max_setting' in $path, must be $max_layer}
}

proc overlaps {a b margin} {
  return [expr {[$a xMax] > [$b xMin] - $margin && [$a xMin] < [$b xMax] + $margin &&
                [$a yMax] > [$b yMin] - $margin && [$a yMin] < [$b yMax] + $margin}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain runs from a scan_in port through the SI pins of scan flops, lockup
# latches and a hardened block's scan pins to a scan_out port, with buffers
# and inverters anywhere on it. Before stitching every SI pin is tied.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan loads of a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[regexp {^(DHL|DLL)x} [$master getName]] && $pin == "D"} {
        lappend found [list latch $inst]
      } elseif {[passes $inst] && [output_net $inst] != "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# Source of an SI pin's net, back through buffers and inverters
proc scan_source {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} { return chain }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == ""} { return open }
    if {[$driver findITerm CLK] != "NULL" || [[$driver getMaster] isBlock]} { return chain }
    if {![passes $driver]} { return tied }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return open
}

proc check_chains {level block block_chains} {
  set scan_flops {}
  set stitched 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si == "NULL"} { continue }
    lappend scan_flops $inst
    if {[$si getNet] != "NULL" && [scan_source [$si getNet]] == "chain"} { set stitched 1 }
  }
  if {!$stitched} {
    note "$level: scan chains are not stitched in this database ([llength $scan_flops] scan flops), chain rules not applied"
    return
  }

  set first_stages {}
  foreach inst $scan_flops {
    if {[string match *sync_stage1* [$inst getName]]} { lappend first_stages [$inst getName] }
  }
  rule {[llength $first_stages] == 0} {$level: synchronizer first stages are scan flops: [lrange $first_stages 0 2]}

  set lengths {}
  set through_blocks 0
  set on_chain [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} { continue }
    set name [$bterm getName]
    set net [$bterm getNet]
    set length 0
    set blocks 0
    set ended ""
    while {$ended == ""} {
      set next [expr {$net == "NULL" ? {} : [scan_loads $net]}]
      if {[llength $next] != 1} {
        set ended "[llength $next] scan loads"
        break
      }
      lassign [lindex $next 0] kind object bit
      switch $kind {
        end   { set ended $object }
        latch { set net [output_net $object] }
        flop  {
          if {[dict exists $on_chain $object]} {
            set ended "a second visit of [$object getName]"
            break
          }
          incr length
          dict set on_chain $object 1
          set net [output_net $object]
        }
        block {
          incr blocks
          set out [$object findITerm "scan_out\[$bit\]"]
          set net [expr {$out == "NULL" ? "NULL" : [$out getNet]}]
        }
      }
    }
    rule {[string match scan_out* $ended]} {$level: the chain from $name ends on $ended after $length flops}
    if {$blocks > 0} {
      incr through_blocks
    } elseif {[string match scan_out* $ended]} {
      lappend lengths $length
    }
  }

  rule {[llength $lengths] == $::chain_count} {$level: [llength $lengths] chains of its own flops, must be $::chain_count}
  rule {$through_blocks == $block_chains} {$level: $through_blocks chains pass through hardened blocks, must be $block_chains}
  rule {[dict size $on_chain] == [llength $scan_flops]} {$level: [expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain}
  if {[llength $lengths] > 0} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    foreach length $lengths {
      rule {abs($length - $mean) <= $::chain_balance * $mean} \
        {$level: a chain of $length flops is more than [expr {round(100 * $::chain_balance)}]% from the mean of [format %.1f $mean]}
    }
    note [format "%s: %d chains of %s flops, %d through hardened blocks" $level [llength $lengths] [join $lengths /] $through_blocks]
  }
}

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------
proc check_lane {odb_path config_path} {
  global lane_max_layer lane_aspect_range lane_utilization_pct lane_utilization_span lane_growth_range \
    lane_band_fraction lane_output_reach lane_north_pins lane_south_pins
  set settings [read_settings $config_path]
  routing_settings lane $settings $config_path $lane_max_layer
  set target [setting $settings LANE_UTILIZATION_PCT $config_path]
  rule {$target == $lane_utilization_pct} {lane: LANE_UTILIZATION_PCT is '$target' in $config_path, must be $lane_utilization_pct}

  # The 56% holds for the routed lane. The placed lane is checked against it
  # less the growth that the configuration allows for repair and the tree.
  set growth [setting $settings LANE_REPAIR_GROWTH $config_path]
  rule {[string is double -strict $growth] && [inside $growth $lane_growth_range]} {lane: LANE_REPAIR_GROWTH is '$growth' in $config_path, outside $lane_growth_range}
  if {![string is double -strict $growth] || $growth <= 0} { set growth 1.0 }
  set placed_target [expr {$lane_utilization_pct / $growth}]
  set lane_utilization_range [list [expr {$placed_target - $lane_utilization_span}] [expr {$placed_target + $lane_utilization_span}]]

  set block [load_block $odb_path]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  rule {[inside $aspect $lane_aspect_range]} {lane: outline [um [$die dx]] x [um [$die dy]] um has height/width [format %.3f $aspect], outside $lane_aspect_range}

  # Utilization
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
  rule {[inside $utilization $lane_utilization_range]} {lane: utilization [format %.1f $utilization]% is outside $lane_utilization_range %}
  note [format "lane: %.2f x %.2f um, utilization %.1f%%" [um [$die dx]] [um [$die dy]] $utilization]

  # Pin sides and layers
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} { continue }
    set name [$bterm getName]
    if {[matches_any $name $lane_south_pins]} {
      set expected south
    } elseif {[matches_any $name $lane_north_pins]} {
      set expected north
    } else {
      fail "lane: pin $name has no side in the floorplan"
      continue
    }
    set side [pin_side $bterm $die]
    rule {$side == $expected} {lane: pin $name is $side, must be on the $expected edge}
  }
  lassign [pin_layers $block] lowest highest
  rule {$lowest >= [layer_number $::min_layer] && $highest <= [layer_number $lane_max_layer]} \
    {lane: signal pins lie on M$lowest to M$highest, outside $::min_layer to $lane_max_layer}

  # North M6 band: an obstruction keeps the router out, and no strap or pin enters
  set band_bottom [expr {[$die yMax] - round($lane_band_fraction * [$die dy])}]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] != "M6"} { continue }
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
        [$box yMin] <= $band_bottom && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  rule {$covered} {lane: no M6 obstruction covers the north band from [um $band_bottom] um to the north edge}
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        if {[[$box getTechLayer] getName] == "M6" && [$box yMax] > $band_bottom} { incr straps }
      }
    }
  }
  rule {$straps == 0} {lane: $straps M6 supply shapes enter the north band above [um $band_bottom] um}
  set band_pins {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] == "M6" && [$box yMax] > $band_bottom} { lappend band_pins [$bterm getName] }
      }
    }
  }
  set band_pins [lsort -unique $band_pins]
  rule {[llength $band_pins] == 0} {lane: pins on M6 in the north band: [lrange $band_pins 0 4]}

  # Serializer output registers at the south edge
  set reach [dbu $lane_output_reach]
  set far {}
  set found 0
  set most_stages 0
  foreach bterm [$block getBTerms] {
    if {![string match ser_data* [$bterm getName]]} { continue }
    set net [$bterm getNet]
    set register ""
    set stages 0
    while {$net != "NULL" && $register == "" && $stages < 16} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver == ""} { break }
      if {[$driver findITerm CLK] != "NULL"} {
        set register $driver
      } elseif {[passes $driver]} {
        incr stages
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
      } else {
        break
      }
    }
    if {$register == ""} {
      fail "lane: [$bterm getName] is not driven by a register through buffers and inverters"
      continue
    }
    set most_stages [expr {max($most_stages, $stages)}]
    incr found
    if {[[$register getBBox] yMin] - [$core yMin] > $reach} { lappend far [$register getName] }
  }
  rule {$found > 0 && [llength $far] == 0} {lane: [llength $far] of $found ser_data registers lie more than $lane_output_reach um from the south core edge: [lrange $far 0 2]}
  note "lane: $found ser_data registers, up to $most_stages buffers or inverters from their pins"

  check_chains lane $block 0
  return $block
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
proc check_top {odb_path config_path stage lane_block} {
  global top_aspect_range top_max_layer lane_count lane_channel_max strip_height_range \
    band_height_range memory_master memory_column_count memory_channel_range memory_halo \
    lane_halo north_span_fraction
  set settings [read_settings $config_path]
  routing_settings top $settings $config_path $top_max_layer

  set block [load_block $odb_path]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  rule {[inside $aspect $top_aspect_range]} {top: die [um [$die dx]] x [um [$die dy]] um has width/height [format %.2f $aspect], outside $top_aspect_range}
  note [format "top: %.2f x %.2f um at %s" [um [$die dx]] [um [$die dy]] $stage]

  # Lane row
  set lanes [dict create]
  set memories [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    lappend macros $inst
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {[$master getName] == "jtx_lane"} {
      if {[regexp {^u_lane(\d+)$} [$inst getName] -> n]} {
        dict set lanes $n $inst
      } else {
        fail "top: lane instance [$inst getName] is not named u_laneN"
      }
    } elseif {[$master getName] == $memory_master && [llength $numbers] == 1} {
      dict set memories [scan [lindex $numbers 0] %d] $inst
    } else {
      fail "top: macro [$inst getName] ([$master getName]) has no place in the floorplan"
    }
  }
  rule {[dict size $lanes] == $lane_count} {top: [dict size $lanes] lanes found, expected $lane_count}
  rule {[dict size $memories] == 2 * $memory_column_count} {top: [dict size $memories] $memory_master instances found, expected [expr {2 * $memory_column_count}]}
  if {[dict size $lanes] != $lane_count} { return }

  set lane_master [[dict get $lanes 0] getMaster]
  if {$lane_block != ""} {
    set lane_die [$lane_block getDieArea]
    rule {[$lane_master getWidth] == [$lane_die dx] && [$lane_master getHeight] == [$lane_die dy]} \
      {top: the lane abstract is [um [$lane_master getWidth]] x [um [$lane_master getHeight]] um, the lane database [um [$lane_die dx]] x [um [$lane_die dy]] um}
  }

  set lane_channels {}
  set lane_y [[[dict get $lanes 0] getBBox] yMin]
  set lane_top [[[dict get $lanes 0] getBBox] yMax]
  for {set n 0} {$n < $lane_count} {incr n} {
    set inst [dict get $lanes $n]
    set box [$inst getBBox]
    rule {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {top: u_lane$n is [$inst getPlacementStatus], not fixed}
    rule {[$inst getOrient] in {R0 MY}} {top: u_lane$n is in [$inst getOrient], which moves its north pins off the north edge}
    rule {[$box yMin] == $lane_y} {top: u_lane$n stands at y [um [$box yMin]] um, u_lane0 at [um $lane_y] um}
    if {$n > 0} {
      set west [[dict get $lanes [expr {$n - 1}]] getBBox]
      set channel [um [expr {[$box xMin] - [$west xMax]}]]
      lappend lane_channels $channel
      rule {$channel > 0 && $channel <= $lane_channel_max} {top: the channel from u_lane[expr {$n - 1}] east to u_lane$n is $channel um, must be above 0 and at most $lane_channel_max}
    }
  }
  set strip [um [expr {$lane_y - [$core yMin]}]]
  rule {[inside $strip $strip_height_range]} {top: the lane row stands $strip um above the core, outside $strip_height_range}

  # Memory row: column j is macro j (rank 0, mirrored) west of macro j + 8 (rank 1)
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set memory_channels {}
  set bands {}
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
    foreach inst [list $rank0 $rank1] {
      rule {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {top: [$inst getName] is [$inst getPlacementStatus], not fixed}
    }
    rule {[$rank0 getOrient] == "MY"} {top: [$rank0 getName] (rank 0) is in [$rank0 getOrient], must be mirrored (MY)}
    rule {[$rank1 getOrient] == "R0"} {top: [$rank1 getName] (rank 1) is in [$rank1 getOrient], must be R0}
    rule {[pin_edge $rank0] == "east"} {top: [$rank0 getName] has its pins on the [pin_edge $rank0] edge, must face the channel (east)}
    rule {[pin_edge $rank1] == "west"} {top: [$rank1 getName] has its pins on the [pin_edge $rank1] edge, must face the channel (west)}
    rule {[$box0 yMin] == [$box1 yMin]} {top: memories $j and $rank1_index of column $j are not level}
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    lappend memory_channels $channel
    rule {[inside $channel $memory_channel_range]} {top: the channel of column $j is $channel um, outside $memory_channel_range}
    if {$j < $memory_column_count / 2} {
      rule {[$box1 xMax] < $centre} {top: memory column $j is not west of the centre}
    } else {
      rule {[$box0 xMin] > $centre} {top: memory column $j is not east of the centre}
    }
    set band [um [expr {[$box0 yMin] - $lane_top}]]
    lappend bands $band
    rule {[inside $band $band_height_range]} {top: the band under memory column $j is $band um, outside $band_height_range}
  }

  note [format "top: lane channels %s um, strip %.2f um, memory channels %s um, band %s um" \
    [join [lsort -unique -real $lane_channels] /] $strip [join [lsort -unique -real $memory_channels] /] \
    [join [lsort -unique -real $bands] /]]

  # Keep-outs: no row and no cell within the halo of a memory or a lane
  set rows 0
  set cells 0
  set crowded {}
  foreach macro $macros {
    set halo [expr {[[$macro getMaster] getName] == "jtx_lane" ? $lane_halo : $memory_halo}]
    set margin [expr {[dbu $halo] - 1}]
    set mbox [$macro getBBox]
    set hit 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $mbox $margin]} {
        incr rows
        set hit 1
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
      if {[overlaps [$inst getBBox] $mbox $margin]} {
        incr cells
        set hit 1
      }
    }
    if {$hit} { lappend crowded [$macro getName] }
  }
  rule {[llength $crowded] == 0} {top: $rows rows and $cells cells enter the keep-out (memories $memory_halo um, lanes $lane_halo um) of [llength $crowded] macros, first [lindex $crowded 0]}

  lassign [pin_layers $block] lowest highest
  if {$stage == "floorplan"} {
    note "top: pin sides, port cells and scan chains are judged after placement"
    return
  }

  # Ports
  set north_xmin [expr {$centre - $north_span_fraction * [$die dx] / 2}]
  set north_xmax [expr {$centre + $north_span_fraction * [$die dx] / 2}]
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} { continue }
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    set box [$bterm getBBox]
    if {[regexp {^(?:ser_data|txclk)(\d+)} $name -> n]} {
      set lane_box [[dict get $lanes $n] getBBox]
      rule {$side == "south" && [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]} \
        {top: pin $name is $side at x [um [$box xMin]] um, must be south under u_lane$n}
    } elseif {$name == "txrst_n"} {
      rule {$side == "south"} {top: pin txrst_n is $side, must be on the south edge}
    } else {
      rule {$side == "north" && [$box xMin] >= $north_xmin && [$box xMax] <= $north_xmax} \
        {top: pin $name is $side at x [um [$box xMin]] um, must be north between [um $north_xmin] and [um $north_xmax] um}
    }
  }
  rule {$lowest >= [layer_number $::min_layer] && $highest <= [layer_number $top_max_layer]} \
    {top: signal pins lie on M$lowest to M$highest, outside $::min_layer to $top_max_layer}

  # Cells of the south pins in the strip under the lane row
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

  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
  }
  rule {$unplaced == 0} {top: $unplaced instances are not placed}

  check_chains top $block [expr {$lane_count * $::chain_count}]
}

# Edge of a placed macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} { continue }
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
proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set scope {}
if {[catch {
  set levels [environment CHECK_LEVELS]
  foreach level $levels {
    if {$level ni {lane top}} { error "unknown level '$level' in CHECK_LEVELS" }
  }
  set lane_block ""
  if {"lane" in $levels} {
    lappend scope "lane"
    set lane_block [check_lane [environment CHECK_LANE_ODB] [environment CHECK_LANE_CONFIG]]
  }
  if {"top" in $levels} {
    set stage [environment CHECK_TOP_STAGE]
    if {$stage ni {floorplan placed}} { error "CHECK_TOP_STAGE is '$stage', must be floorplan or placed" }
    lappend scope "top at $stage"
    check_top [environment CHECK_TOP_ODB] [environment CHECK_TOP_CONFIG] $stage $lane_block
  }
} message]} {
  fail "cannot run: $message"
}

foreach message $notes {
  puts "check_floorplan: note: $message"
}
foreach message $failures {
  puts "check_floorplan: FAIL $message"
}
set scope [join $scope ", "]
if {[llength $failures] > 0 || $checked == 0} {
  puts "CHECK_FLOORPLAN FAIL: [llength $failures] of $checked checks failed ($scope)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS: $checked checks held ($scope)"
exit 0
