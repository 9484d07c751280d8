# ==============================================================================
# cts_prepare.tcl
# Branch gates and trunks before CTS
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Branch gates
# ------------------------------------------------------------------------------
# lclk and dclk are split at their root muxes into a lane branch, a free
# branch (registers not behind a clock gate), a gate branch (the clock gates)
# and, for dclk, a memory branch. The tree builder would put the memories on
# one macro tree with the lanes, clocked well ahead of the registers, and the
# registers nearest each memory's clock pin that no gate stops are 50 to
# 200 um away, so the memories get a trunk of their own, delayed to the
# registers' arrival like the other branches. Each branch starts at an AND gate with both inputs on the root,
# because the tree builder builds below a gate but skips any net that a
# buffer drives or loads. cts_balance.tcl then delays the early branches.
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
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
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
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------
# The lanes' clock pins stand in one row along the lanes' north edges, and the
# memories' at the top corners of each memory pair's channel. Each reaches its
# pins through a binary trunk of equal arms in the band between the lane and
# memory rows: one buffer over the middle of every group of pins, down to a
# driver beside each lane pin or in each memory channel. lclk and dclk lane
# trunks lie one over the other, so their arrivals differ alike at every
# lane. The lane views give each pin the load of every register in the placed
# lane (about 450 fF), hence the strong lane driver.
proc trunk {name net pins leaf_size leaf_cell trunk_y leaf_y} {
  set xs {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {[llength $pins] <= $leaf_size} {
    # The resizer moves the macro pins, so that the timer sees them, and the
    # driver's input then goes onto the trunk.
    set sta_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $leaf_cell -load_pins $sta_pins \
      -location [list $x $leaf_y] -buffer_name ${name}_drive -net_name ${name}_drive_net]]
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    lappend ::trunk_buffers [$driver getName]
    lappend ::trunk_nets [[[$driver findITerm Y] getNet] getName]
    return
  }
  set half [expr {[llength $pins] / 2}]
  set node ${name}_trunk_[llength $::trunk_buffers]
  set buffer [trunk_buffer $::env(TOP_CTS_TRUNK_CELL) $net {} $node $x $trunk_y]
  lappend ::trunk_buffers $node
  set output [[$buffer findITerm Y] getNet]
  lappend ::trunk_nets [$output getName]
  trunk $name $output [lrange $pins 0 [expr {$half - 1}]] $leaf_size $leaf_cell $trunk_y $leaf_y
  trunk $name $output [lrange $pins $half end] $leaf_size $leaf_cell $trunk_y $leaf_y
}

proc center_x {pins} {
  set xs [lmap pin $pins {set box [$pin getBBox]; ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]}]
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

proc by_x {pins} {
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $pins]
}

set ::clock_branches {}
set ::trunk_buffers {}
set ::trunk_nets {}
set trunk_y [dict create lclk $::env(TOP_CTS_LCLK_TRUNK_Y) dclk $::env(TOP_CTS_DCLK_TRUNK_Y)]
foreach clock {lclk dclk} {
  set root_mux  [$block findInst u_clock_reset/u_${clock}_mux/u_mux]
  set root_net  [[$root_mux findITerm Y] getNet]
  lassign [$root_mux getLocation] root_x root_y
  set root_x [ord::dbu_to_microns $root_x]
  set root_y [ord::dbu_to_microns $root_y]

  # Sinks of the root by kind
  set lane_pins {}
  set free_pins {}
  set gate_pins {}
  set memory_pins {}
  foreach load [$root_net getITerms] {
    if {[$load isOutputSignal]} { continue }
    set master [[$load getInst] getMaster]
    if {[$master getName] eq "jtx_lane"} {
      lappend lane_pins $load
    } elseif {[$master getName] eq "fakeram_256x64"} {
      lappend memory_pins $load
    } elseif {[string match ICG* [$master getName]]} {
      lappend gate_pins $load
    } else {
      lappend free_pins $load
    }
  }
  # Lane branch and its trunk, which the tree builder leaves alone. The gate
  # stands at the trunk's root, so that the builder, not the gate, drives the
  # long way from the root mux.
  set lane_y  [dict get $trunk_y $clock]
  set lane_net [branch_gate $root_net {} ${clock}_lane_branch [center_x $lane_pins] $lane_y]
  lappend ::trunk_nets [$lane_net getName]
  trunk ${clock}_lane $lane_net [by_x $lane_pins] 1 $::env(TOP_CTS_LANE_DRIVER) $lane_y $lane_y

  # Free and gate branches
  branch_gate $root_net $free_pins ${clock}_free_branch $root_x $root_y
  set branches [list lane ${clock}_lane_branch free ${clock}_free_branch]
  if {[llength $gate_pins]} {
    branch_gate $root_net $gate_pins ${clock}_gate_branch $root_x $root_y
    lappend branches gate ${clock}_gate_branch
  }
  if {[llength $memory_pins]} {
    set memory_net [branch_gate $root_net {} ${clock}_memory_branch [center_x $memory_pins] \
      $::env(TOP_CTS_MEMORY_TRUNK_Y)]
    lappend ::trunk_nets [$memory_net getName]
    trunk ${clock}_memory $memory_net [by_x $memory_pins] 2 $::env(TOP_CTS_MEMORY_DRIVER) \
      $::env(TOP_CTS_MEMORY_TRUNK_Y) $::env(TOP_CTS_MEMORY_DRIVER_Y)
    lappend branches memory ${clock}_memory_branch
  }
  dict set ::clock_branches $clock $branches
  utl::info FLW 945 [format "%s split: %d lane pins, %d clock gates, %d memories, %d other sinks" \
    $clock [llength $lane_pins] [llength $gate_pins] [llength $memory_pins] [llength $free_pins]]
}
set_cts_config -skip_nets $::trunk_nets
