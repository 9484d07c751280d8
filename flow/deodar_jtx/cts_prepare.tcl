# ==============================================================================
# cts_prepare.tcl
# Clock roots, branch gates and trunks before CTS
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc move_cell {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------
# The divider is clocked from the lclk port, so every picosecond between the
# port and the divider's output is dclk insertion, and with both corners in
# one session the repair gives dclk the slow latency up to the divider at the
# fast corner too. The roots therefore stand under the lclk pin: the lclk mux,
# the divider, its inverter, the dclk buffer and the dclk mux, in one row.
# The port net and both root nets are left to this script, so that the tree
# builder neither buffers nor moves them (it pulls a root towards its sinks).
set port_box [[$block findBTerm lclk] getBBox]
set root_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_y   [expr {[microns [[$block getCoreArea] yMax]] - 2 * $row_height}]

set lclk_mux [$block findInst u_clock_reset/u_lclk_mux/u_mux]
set dclk_mux [$block findInst u_clock_reset/u_dclk_mux/u_mux]
set dclk_buffer [$block findInst u_clock_reset/u_dclk_buf]
set divider_cells {}
set load [$dclk_buffer findITerm A]
for {set level 0} {$level < 4} {incr level} {
  set driver [[$load getNet] getFirstOutput]
  set inst [$driver getInst]
  lappend divider_cells $inst
  if {[string match *divider* [$inst getName]]} { break }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { set load $term }
  }
}
if {![string match *divider* [[lindex $divider_cells end] getName]]} {
  error "cts_prepare: no divider found behind u_clock_reset/u_dclk_buf"
}

# The divider and its inverter are dclk insertion too, so they get strong
# low-threshold cells
foreach inst $divider_cells {
  set old_master [[$inst getMaster] getName]
  if {[string match DFFHQN* $old_master]} {
    set master $::env(TOP_CTS_DIVIDER_CELL)
  } elseif {[string match INV* $old_master]} {
    set master $::env(TOP_CTS_DIVIDER_INVERTER)
  } else {
    continue
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

set x [expr {$root_x - 6.0}]
set ::root_cells [list $lclk_mux {*}[lreverse $divider_cells] $dclk_buffer $dclk_mux]
foreach inst $::root_cells {
  move_cell $inst $x $root_y
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 0.216}]
}

# The divider's outputs also feed logic across the die, which would load the
# dclk path with long wires. Those loads get a buffer of their own beside
# the divider.
set isolation_index 0
foreach inst $divider_cells {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} { continue }
    set data_loads {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] && [$term getInst] ni $::root_cells} {
        lappend data_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    if {![llength $data_loads]} { continue }
    lassign [$inst getLocation] inst_x inst_y
    insert_buffer -buffer_cell $::env(TOP_CTS_ISOLATION_CELL) -load_pins $data_loads \
      -location [list [microns $inst_x] [expr {[microns $inst_y] - $row_height}]] \
      -buffer_name divider_isolation_$isolation_index -net_name divider_isolation_net_$isolation_index
    incr isolation_index
  }
}
# Port buffer
# The lclk port would meet the root mux and the divider with no buffer. One
# strong buffer under the pin drives both, and delays every lclk and dclk
# sink alike.
set port_net [[$block findBTerm lclk] getNet]
lassign [$lclk_mux getLocation] mux_x mux_y
set port_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TOP_CTS_PORT_BUFFER) \
  -net [get_nets [$port_net getName]] \
  -location [list [microns $mux_x] [expr {[microns $mux_y] + $row_height}]] \
  -buffer_name lclk_port_buffer -net_name lclk_port_buffer_net]]
lappend ::root_cells $port_buffer

set ::root_nets [list [$port_net getName] [[[$port_buffer findITerm Y] getNet] getName] \
                      [[[$lclk_mux findITerm Y] getNet] getName] \
                      [[[$dclk_mux findITerm Y] getNet] getName]]

# ------------------------------------------------------------------------------
# Branch gates
# ------------------------------------------------------------------------------
# lclk and dclk are split at their root muxes into a lane branch, a free
# branch (registers not behind a clock gate), a gate branch (the clock gates)
# and, for dclk, a memory branch. The tree builder would put the memories on
# one macro tree with the lanes, clocked well ahead of the registers, and the
# registers nearest each memory's clock pin that no gate stops are 50 to
# 200 um away, so the memories get a trunk of their own, delayed to the
# registers' arrival like the other branches. Each branch starts at an AND
# gate with both inputs on the root, because the tree builder builds below a
# gate but skips any net that a buffer drives or loads. The gates stand
# beside their root mux, and cts_balance.tcl delays each ahead of its gate.
proc branch_gate {root_net loads name x y} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_BRANCH_GATE)] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$gate findITerm A] connect $root_net
  [$gate findITerm B] connect $root_net
  [$gate findITerm Y] connect $net
  move_cell $gate $x $y
  return $net
}

# Buffer driving some loads from a net, placed at x, y
proc trunk_buffer {cell net loads name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  move_cell $buffer $x $y
  return $buffer
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------
# The lanes' clock pins stand in one row along the lanes' north edges, and the
# memories' at the top corners of each memory pair's channel. Each reaches its
# pins through a binary trunk of equal arms in the band between the lane and
# memory rows: one buffer over the middle of every group of pins, down to a
# driver beside each lane pin or in each memory channel.
#
# Every level of a lane trunk has a row of its own in the band, and its arms
# and their repeaters run along that row, so that no two nets of one trunk
# share a stretch of track. With all levels in one row (run T17) a repeater
# on the root's arm stood on the inner pair's buffer, the two nets ran side
# by side, and lanes of one half differed by 28 ps over arms of equal length.
# lclk and dclk rows alternate, so that both trunks see the same neighbours.
proc trunk {name net pins leaf_size leaf_cell rows level {from_x ""}} {
  set x [center_x $pins]
  set level_y [lindex $rows [expr {min($level, [llength $rows] - 1)}]]
  if {$from_x ne "" && [llength $pins] > $leaf_size} {
    set parent_y [lindex $rows [expr {min($level - 1, [llength $rows] - 1)}]]
    set net [riser ${name}_arm_[llength $::trunk_nets] $net [list $from_x $parent_y $x $parent_y]]
  }
  if {[llength $pins] <= $leaf_size} {
    # The resizer moves the macro pins, so that the timer sees them, and the
    # driver's input then goes onto the trunk.
    set sta_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $leaf_cell -load_pins $sta_pins \
      -location [list $x [lindex $rows end]] -buffer_name ${name}_drive -net_name ${name}_drive_net]]
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    lappend ::trunk_nets [[[$driver findITerm Y] getNet] getName]
    return
  }
  set half [expr {[llength $pins] / 2}]
  set node ${name}_trunk_[llength $::trunk_nets]
  set buffer [trunk_buffer $::env(TOP_CTS_TRUNK_CELL) $net {} $node $x $level_y]
  set output [[$buffer findITerm Y] getNet]
  lappend ::trunk_nets [$output getName]
  incr level
  trunk $name $output [lrange $pins 0 [expr {$half - 1}]] $leaf_size $leaf_cell $rows $level $x
  trunk $name $output [lrange $pins $half end] $leaf_size $leaf_cell $rows $level $x
}

# Repeaters along a path of corners (x y x y ...), no further apart than the
# riser spacing. Run T9's global route took 110 ps over one 139 um arm.
proc riser {name net corners} {
  set spacing $::env(TOP_CTS_RISER_SPACING)
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} { break }
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {int(ceil($length / $spacing)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$along <= $size || $leg eq [lindex $legs end]} { break }
      set along [expr {$along - $size}]
    }
    set fraction [expr {$size > 0.0 ? $along / $size : 0.0}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set buffer [trunk_buffer $::env(TOP_CTS_TRUNK_CELL) $net {} ${name}_riser_$i $x $y]
    set output [[$buffer findITerm Y] getNet]
    lappend ::trunk_nets [$output getName]
    set net $output
  }
  return $net
}

proc center_x {pins} {
  set xs [lmap pin $pins {set box [$pin getBBox]; microns [expr {([$box xMin] + [$box xMax]) / 2}]}]
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

proc by_x {pins} {
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $pins]
}

# Trunk rows from the lane row's north edge and the memories' clock pins
set lane_top 0
set memory_pin_y 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    jtx_lane {
      set lane_top [microns [[$inst getBBox] yMax]]
    }
    fakeram_256x64 {
      set memory_pin_y [microns [[[$inst findITerm clk] getBBox] yMin]]
    }
  }
}
set trunk_rows [dict create \
  lclk [lmap rise $::env(TOP_CTS_LCLK_TRUNK_ROWS) {expr {$lane_top + $rise}}] \
  dclk [lmap rise $::env(TOP_CTS_DCLK_TRUNK_ROWS) {expr {$lane_top + $rise}}]]
set memory_trunk_y  [expr {$lane_top + $::env(TOP_CTS_MEMORY_RISE)}]
set memory_driver_y [expr {$memory_pin_y - $::env(TOP_CTS_MEMORY_DROP)}]

# The trunk nets keep the default width and spacing. With a rule of double
# width and spacing on M5 to M7 the detailed router left 348 Rect Only
# violations on trunk nets after ten iterations and did not converge (run
# T28's first top).

# Branch gates of one clock stand in a row under its root mux
set ::gate_width [microns [[$db findMaster $::env(TOP_CTS_BRANCH_GATE)] getWidth]]
proc next_gate_x {} {
  set x $::gate_x
  set ::gate_x [expr {$::gate_x + $::gate_width + 0.216}]
  return $x
}

set ::clock_branches {}
set ::trunk_nets {}
foreach clock {lclk dclk} {
  set root_mux [$block findInst u_clock_reset/u_${clock}_mux/u_mux]
  set root_net [[$root_mux findITerm Y] getNet]
  lassign [$root_mux getLocation] mux_x mux_y
  set ::gate_x [microns $mux_x]
  set gate_y [expr {[microns $mux_y] - ($clock eq "lclk" ? 1 : 2) * $row_height}]

  # Sinks of the root by kind. The lanes' tclk pins hang on the lclk root
  # too; each joins its lane's lclk pin below, so that in shift the test
  # clock reaches both pins of a lane at one latency.
  set lane_pins {}
  set lane_tclk_pins {}
  set free_pins {}
  set gate_pins {}
  set memory_pins {}
  foreach load [$root_net getITerms] {
    if {[$load isOutputSignal]} { continue }
    set master [[$load getInst] getMaster]
    if {[$master getName] eq "jtx_lane" && [[$load getMTerm] getName] eq "tclk"} {
      lappend lane_tclk_pins $load
    } elseif {[$master getName] eq "jtx_lane"} {
      lappend lane_pins $load
    } elseif {[$master getName] eq "fakeram_256x64"} {
      lappend memory_pins $load
    } elseif {[string match ICG* [$master getName]]} {
      lappend gate_pins $load
    } else {
      lappend free_pins $load
    }
  }

  # Lane branch and its trunk, which the tree builder leaves alone. The
  # branch's riser runs across under the roots and then straight down to the
  # trunk's root buffer, so that it joins neither half's arm.
  set lane_rows [dict get $trunk_rows $clock]
  set lane_x    [next_gate_x]
  set lane_net  [branch_gate $root_net {} ${clock}_lane_branch $lane_x $gate_y]
  lappend ::trunk_nets [$lane_net getName]
  set lane_center [center_x $lane_pins]
  set lane_net [riser ${clock}_lane $lane_net [list $lane_x $gate_y $lane_center $gate_y $lane_center [lindex $lane_rows 0]]]
  trunk ${clock}_lane $lane_net [by_x $lane_pins] 1 $::env(TOP_CTS_LANE_DRIVER) $lane_rows 0
  set lane_count [llength [lsort -unique [lmap pin $lane_pins {$pin getInst}]]]
  if {$clock eq "lclk" && [llength $lane_tclk_pins] != $lane_count} {
    error "cts_prepare: [llength $lane_tclk_pins] lane tclk pins on the lclk root, expected one for each of $lane_count lanes"
  }
  foreach tclk_pin $lane_tclk_pins {
    set lane_net [[[$tclk_pin getInst] findITerm $clock] getNet]
    $tclk_pin disconnect
    $tclk_pin connect $lane_net
  }

  # Free and gate branches, built by the tree builder
  branch_gate $root_net $free_pins ${clock}_free_branch [next_gate_x] $gate_y
  set branches [list lane ${clock}_lane_branch free ${clock}_free_branch]
  if {[llength $gate_pins]} {
    branch_gate $root_net $gate_pins ${clock}_gate_branch [next_gate_x] $gate_y
    lappend branches gate ${clock}_gate_branch
  }
  if {[llength $memory_pins]} {
    set memory_x [next_gate_x]
    set memory_net [branch_gate $root_net {} ${clock}_memory_branch $memory_x $gate_y]
    lappend ::trunk_nets [$memory_net getName]
    set memory_center [center_x $memory_pins]
    set memory_net [riser ${clock}_memory $memory_net [list $memory_x $gate_y $memory_x $memory_trunk_y $memory_center $memory_trunk_y]]
    # The memory trunk keeps every level in one row. Its arrivals are held
    # to the register tree's, within the port budgets, not to each other.
    set memory_rows [list $memory_trunk_y $memory_trunk_y $memory_trunk_y $memory_driver_y]
    trunk ${clock}_memory $memory_net [by_x $memory_pins] 2 $::env(TOP_CTS_MEMORY_DRIVER) $memory_rows 0
    lappend branches memory ${clock}_memory_branch
  }
  dict set ::clock_branches $clock $branches
  utl::info FLW 945 [format "%s split: %d lane pins, %d lane tclk pins, %d clock gates, %d memories, %d other sinks" \
    $clock [llength $lane_pins] [llength $lane_tclk_pins] [llength $gate_pins] [llength $memory_pins] [llength $free_pins]]
}

# The moved roots and new cells are legalized before the tree is built, and
# the roots and gates then held, since the tree builder pulls a driver of a
# clock net towards its sinks (it moved the dclk mux 65 um from the divider)
detailed_placement
set ::held_cells $::root_cells
foreach inst [$block getInsts] {
  if {[string match *_branch [$inst getName]]} { lappend ::held_cells $inst }
}
foreach inst $::held_cells {
  $inst setPlacementStatus FIRM
}
set_cts_config -skip_nets [concat $::root_nets $::trunk_nets]
