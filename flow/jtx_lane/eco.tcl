# ============================================================================
# eco.tcl
# Functional ECO on the routed lane
# ============================================================================

# Runs under the lane's ORFS settings ('make run'), with RESULTS_DIR in the
# ECO's own work folder. The start database (6_0_eco_start.odb, release
# 1.1's routed lane) and the plan of eco_patch.py are copied there by make.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
source $::env(PROJECT_ROOT)/flow/deodar_jtx/eco_route.tcl
eco_snapshot

set block [ord::get_db_block]
set db    [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits of the plan
# ----------------------------------------------------------------------------

set eco_cells {}
set eco_flops {}
set eco_reconnected {}
set eco_old_nets {}

# The database keeps the brackets of Verilog's escaped names behind a
# backslash
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [eco_escaped $name]] }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [eco_escaped $name]] }
  if {$net eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { set net [$bterm getNet] }
  }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc eco_add_cell {name master copy_of} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  lappend ::eco_cells $inst
  dict set ::eco_copy_of $name $copy_of
}

proc eco_connect {inst_name pin net} {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
  $iterm connect $net
}

# The routed netlist's D pin leaves its old net, whose driver may be left
# without load
proc eco_reconnect {inst_name pin net} {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} { error "eco: no register $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_reconnected $inst
  if {$old ne "NULL"} { lappend ::eco_old_nets $old }
}

# Registers are scan flops, except a synchronizer's first stage, as in the
# flow's scan swap. The clock and scan enable come later from the nearest
# sibling.
# The database keeps the lane's module instances, and OpenROAD's network
# resolves a flat cell name through them when it reads parasitics. A new
# register in a module instance that the lane lacks (a new synchronizer)
# gets that instance, or its pins read no parasitics (STA-1650).
proc eco_scope {name} {
  set block [ord::get_db_block]
  set parent [$block getTopModule]
  set path {}
  foreach level [lrange [split $name /] 0 end-1] {
    lappend path $level
    set child NULL
    foreach modinst [$parent getChildren] {
      if {[$modinst getName] eq [eco_escaped $level] || [$modinst getName] eq $level} { set child $modinst }
    }
    if {$child eq "NULL"} {
      set module_name "[$parent getName].[join $path .]"
      set module [odb::dbModule_create $block $module_name]
      set child [odb::dbModInst_create $parent $module $level]
      utl::info FLW 989 "ECO: module instance [join $path /] added for $name"
    }
    set parent [$child getMaster]
  }
}

proc eco_add_flop {name master siblings} {
  eco_scope $name
  regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour
  if {![string match "*sync_stage1*" $name]} {
    set master SDFH${drive}_$flavour
  }
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  lappend ::eco_flops $inst
  dict set ::eco_siblings $name $siblings
}

set eco_copy_of [dict create]
set eco_siblings [dict create]
source $::env(ECO_PLAN)
utl::info FLW 990 "ECO: [llength $eco_cells] cells and [llength $eco_flops] registers added,\
  [llength $eco_reconnected] registers reconnected"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates of the old fan-in that drive nothing now are removed, back to the
# first net that still has a load
proc eco_is_sequential {inst} {
  return [regexp {^(SDFH|DFFH|ICG|DLL|DHL)} [[$inst getMaster] getName]]
}

set removed {}
set pending $eco_old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} { continue }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads > 0 || $driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {[eco_is_sequential $inst]} { continue }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} { lappend pending $input }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
utl::info FLW 991 "ECO: [llength $removed] cells of the old logic left without load and removed: $removed"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the placed cells that share its
# nets, and a cell that only meets new cells to the mean of theirs
set new_insts [concat $eco_cells $eco_flops]
set target [dict create]
proc eco_center {inst target} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} { continue }
      if {[dict exists $target [$cell getName]]} {
        lassign [dict get $target [$cell getName]] x y
      } elseif {[$cell getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        lassign [$cell getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set center [eco_center $inst $target]
    if {[llength $center]} { dict set target [$inst getName] $center }
  }
}

# ----------------------------------------------------------------------------
# Clock leaves open to new sinks
# ----------------------------------------------------------------------------

# Leaf nets that clock a register at a port, and the crossing pairs' own taps,
# take no new sink, so that the lane's port arcs and crossing pairs stay as
# they are
proc eco_reaches_port {net depth} {
  if {[llength [$net getBTerms]]} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set next [[$load findITerm Y] getNet]
      if {$next ne "NULL" && [eco_reaches_port $next [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

proc eco_port_register {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  return [eco_reaches_port [$output getNet] 6]
}

proc eco_leaf_allowed {net} {
  if {[string match "crossing_tap*" [$net getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_port_register [$iterm getInst]]} { return 0 }
  }
  return 1
}

# The nearest register of the new one's siblings (registers that share its
# clock in the patched netlist) whose leaf net may take a new sink
proc eco_sibling {inst x y} {
  set best NULL
  set best_distance 0
  foreach sibling_name [dict get $::eco_siblings [$inst getName]] {
    set sibling [eco_find_inst $sibling_name]
    if {$sibling eq "NULL"} { continue }
    if {![eco_leaf_allowed [[$sibling findITerm CLK] getNet]]} { continue }
    if {[$inst findITerm SE] ne "NULL" && [$sibling findITerm SE] eq "NULL"} { continue }
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no sibling for [$inst getName]" }
  return [list $best $best_distance]
}

# A new register goes by its nearest sibling, so that the leaf net gains no
# long branch, and the new gates are placed again around it
foreach inst $eco_flops {
  lassign [dict get $target [$inst getName]] x y
  lassign [eco_sibling $inst $x $y] sibling
  dict set target [$inst getName] [$sibling getLocation]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_cells {
    set center [eco_center $inst $target]
    if {[llength $center]} { dict set target [$inst getName] $center }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fillers are taken out only around the new cells' places, and every other
# cell is locked, so that no cell of the routed lane moves. Where the
# legalizer finds no room, the window grows and it tries again.
proc eco_clear_fillers {target half_width half_height} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "FILLER*" [$inst getName]]} { continue }
    set box [$inst getBBox]
    foreach {name place} $target {
      lassign $place x y
      if {[$box xMax] >= $x - $half_width && [$box xMin] <= $x + $half_width &&
          [$box yMax] >= $y - $half_height && [$box yMin] <= $y + $half_height} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

set units [$block getDbUnitsPerMicron]
set fillers_removed 0
source $::env(PROJECT_ROOT)/flow/common/global_connect.tcl
for {set try 1} {1} {incr try} {
  incr fillers_removed [eco_clear_fillers $target [expr {int(3.0 * $try * $units)}] [expr {int(0.54 * $try * $units)}]]
  foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $new_insts} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far {}
  if {!$failed} {
    foreach inst $new_insts {
      lassign [dict get $target [$inst getName]] x y
      lassign [$inst getLocation] px py
      if {abs($px - $x) + abs($py - $y) > 5 * $units} { dict set far [$inst getName] [list $x $y] }
    }
    if {![dict size $far]} { break }
  }
  if {$try >= 4} {
    if {$failed} { error "eco: no legal place for the new cells: $message" }
    break
  }
  utl::warn FLW 996 "ECO: legalization try $try [expr {$failed ? "failed" : "left [dict size $far] cells over 5 um away"}],\
    clearing a wider window"
  if {!$failed} {
    incr fillers_removed [eco_clear_fillers $far [expr {int(6.0 * $try * $units)}] [expr {int(1.08 * $try * $units)}]]
  }
}
utl::info FLW 994 "ECO: $fillers_removed fillers removed around the new cells, legal on try $try"
check_placement -verbose
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] px py
  utl::info FLW 995 [format "ECO: %s %s at (%.2f, %.2f), %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] \
    [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Taps on buffered distribution nets
# ----------------------------------------------------------------------------

# A net whose pins change is routed again whole, which moves the arrival at
# every endpoint behind it. A new gate on a net with buffers below it (a
# reset or enable tree, a hold buffer) is moved to the net behind those
# buffers, within 5 um of the gate, that has the fewest endpoints behind it.
# Taken at the lclk reset's root, the new lclk register cost the gearbox
# 7.5 ps of setup.
proc eco_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend nets {*}[eco_tree_nets $out] }
  }
  return $nets
}

proc eco_endpoints_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { incr count [eco_endpoints_behind $out] }
    } else {
      incr count
    }
  }
  return $count
}

proc eco_feeds_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc eco_box_distance {net x y} {
  set box [$net getTermBBox]
  set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

set tap_reach [expr {5 * $units}]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {![dict exists $::eco_pins [$net getName]]} { continue }
    set tree [eco_tree_nets $net]
    if {[llength $tree] < 2} { continue }
    lassign [$inst getLocation] x y
    set best $net
    set best_behind [eco_endpoints_behind $net]
    foreach candidate [lrange $tree 1 end] {
      if {![eco_feeds_logic $candidate] || [eco_box_distance $candidate $x $y] > $tap_reach} { continue }
      set behind [eco_endpoints_behind $candidate]
      if {$behind < $best_behind} {
        set best $candidate
        set best_behind $behind
      }
    }
    if {$best eq $net} { continue }
    $iterm disconnect
    $iterm connect $best
    utl::info FLW 985 [format "ECO: %s/%s taken from %s (%d endpoints behind) to %s (%d)" [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] [eco_endpoints_behind $net] [$best getName] $best_behind]
  }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of each new register
# ----------------------------------------------------------------------------

# Chosen again from the legal place: the sibling gives its leaf clock net,
# and a scan flop its scan enable net and its place on a chain
set eco_chain_after [dict create]
foreach inst $eco_flops {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  lassign [eco_sibling $inst $x $y] best best_distance
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  if {[$inst findITerm SE] ne "NULL"} {
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict set eco_chain_after $name [$best getName]
  }
  utl::info FLW 992 [format "ECO: %s clocked from %s by its sibling %s, %.1f um away" $name \
    [[[$best findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new scan flop follows its sibling on that sibling's chain: it takes the
# sibling's scan output and passes it to the scan load that had it, a scan
# input, a lockup latch or the chain's output port, through any buffer.
proc eco_scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDFH*" $master] && $pin eq "SI"} {
      lappend loads $iterm
    } elseif {[string match "DLL*" $master] && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[eco_scan_load [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

dict for {name sibling_name} $eco_chain_after {
  set inst [eco_find_inst $name]
  set sibling [eco_find_inst $sibling_name]
  set out_net [[$sibling findITerm QN] getNet]
  set loads [eco_scan_load $out_net]
  if {[llength $loads] != 1} {
    error "eco: [llength $loads] scan loads after $sibling_name"
  }
  if {[llength $loads]} {
    set next [lindex $loads 0]
    set next_net [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $next_net
    $next connect [[$inst findITerm QN] getNet]
    utl::info FLW 993 "ECO: $name joins its chain between $sibling_name and [[$next getInst] getName]"
  }
}

# ----------------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------------

# Every net of the routed lane is marked dont_touch, so that the repair can
# only buffer the nets that the ECO made, on the paths into the new and
# reconnected registers and the scan inputs after the new flops. Hold repair
# resizes no cell, and a cell of the routed lane that changed master stops
# the ECO below. Release 1.1's paths are left as signed off.
set touched_nets 0
foreach net [$block getNets] {
  if {[dict exists $::eco_pins [$net getName]]} {
    $net setDoNotTouch true
    incr touched_nets
  }
}
utl::info FLW 997 "ECO: $touched_nets nets of the routed lane held for the hold repair"
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_insts} { lappend hold_cells $inst }
}
utl::info FLW 998 "ECO: [llength $hold_cells] hold buffers on the new paths: [lmap inst $hold_cells {$inst getName}]"
foreach net [$block getNets] { $net setDoNotTouch false }

if {[llength $hold_cells]} {
  set hold_places [dict create]
  foreach inst $hold_cells { dict set hold_places [$inst getName] [$inst getLocation] }
  incr fillers_removed [eco_clear_fillers $hold_places [expr {int(3.0 * $units)}] [expr {int(0.54 * $units)}]]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $hold_cells} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Chains traced again
# ----------------------------------------------------------------------------

set ::env(SCAN_CHECK_ONLY) 1
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Route and database
# ----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed} { error "eco: $changed cells of the routed lane changed master" }

# Clock-tree nets whose pins the ECO did not change keep their wires
# (eco_clock_hold.tcl). A new cell with a pin under one of them moves to
# another free site first.
source $::env(PROJECT_ROOT)/flow/jtx_lane/eco_clock_hold.tcl
set held_clocks [eco_held_clock_nets]
set ::eco_m2_tracks [eco_m2_tracks]
utl::info FLW 951 "ECO route: [eco_index_held_shapes $held_clocks] held clock shapes on M1, V1 and M2"
eco_move_unreachable [concat $new_insts $hold_cells]

eco_destroy_changed
global_route -end_incremental
eco_route_holding_clocks $held_clocks
exit
