# ==============================================================================
# cts_balance.tcl
# Branch and root delays for the planned arrivals
# ==============================================================================

# Targets at the slow corner: lclk at the lane pins, and the dclk-to-lclk
# offset there
set lclk_target $::env(TOP_CTS_LCLK_ARRIVAL)
set dclk_offset $::env(TOP_CTS_DCLK_OFFSET)
set delay_cell  $::env(TOP_CTS_DELAY_CELL)

# The flow's constraints leave test_mode free, so tclk would reach every
# functional sink through the root muxes. It is held low while arrivals are
# measured, and the derates are taken off, as the budgets are written.
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers of one clock at the top, by the branch gate that their clock
# passes, found once by walking each clock pin's net back to a gate
proc classify_registers {clock} {
  set kinds {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {jtx_lane fakeram_256x64}} { continue }
    if {[string match *divider* [get_full_name $pin]]} { continue }
    set kind none
    set load $pin
    for {set level 0} {$level < 40} {incr level} {
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      if {$driver eq ""} { break }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[string match ${clock}_*_branch $name]} {
        set kind [regsub "${clock}_(.*)_branch" $name {\1}]
        break
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set load [lindex $inputs 0]
      foreach input $inputs {
        if {[get_property $input lib_pin_name] in {CLK A}} { set load $input }
      }
    }
    dict lappend kinds $kind $pin
  }
  return $kinds
}

set ::register_kinds {}
foreach clock {lclk dclk} {
  dict set ::register_kinds $clock [classify_registers $clock]
}

# Clock pins at the end of one branch
proc branch_pins {clock kind} {
  switch $kind {
    lane {
      return [get_pins -of_objects [get_cells -filter "ref_name == jtx_lane" *] -filter "name == $clock"]
    }
    memory {
      return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
    }
    default {
      return [dict get $::register_kinds $clock $kind]
    }
  }
}

# A chain of delay buffers ahead of some pins, placed at the first pin's cell.
# Parasitics of the new nets wait for the next estimate, since the buffers
# of one chain stand together.
set ::balance_index 0
proc delay_chain {pins count cell} {
  set pin  [lindex $pins 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box  [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set last ""
  for {set i 0} {$i < $count} {incr i} {
    set last [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name clock_delay_$::balance_index -net_name clock_delay_net_$::balance_index]
    incr ::balance_index
  }
  return $last
}

proc branch_means {clock} {
  set means {}
  foreach {kind root} [dict get $::clock_branches $clock] {
    dict set means $kind [mean_arrival [branch_pins $clock $kind]]
  }
  return $means
}

proc arrival_summary {label} {
  set text $label
  foreach clock {lclk dclk} {
    dict for {kind mean} [branch_means $clock] {
      append text [format ", %s %s %.1f" $clock $kind $mean]
    }
  }
  utl::info FLW 950 "$text ps"
}

# Delay of one buffer of the chain, at the slow corner
set ::delay_step $::env(TOP_CTS_DELAY_STEP)
proc buffers_for {difference} {
  return [expr {int(round($difference / $::delay_step))}]
}

# The tree builder may hang the two inputs of a branch gate on different
# leaves, and leaves the memory branch gate unconnected, since it takes that
# gate for a macro. Both inputs go onto the leaf of the first connected gate
# input, so that one chain can delay the gate.
foreach clock {lclk dclk} {
  set leaf NULL
  foreach {kind root} [dict get $::clock_branches $clock] {
    set net [[[[ord::get_db_block] findInst $root] findITerm A] getNet]
    if {$net ne "NULL"} {
      set leaf $net
      break
    }
  }
  foreach {kind root} [dict get $::clock_branches $clock] {
    set gate [[ord::get_db_block] findInst $root]
    set first [$gate findITerm A]
    if {[$first getNet] eq "NULL"} {
      $first connect $leaf
      utl::warn FLW 954 "Branch gate $root was left unconnected by the tree builder, now on [$leaf getName]."
    }
    set second [$gate findITerm B]
    if {[$second getNet] ne [$first getNet]} {
      $second disconnect
      $second connect [$first getNet]
    }
  }
}
estimate_parasitics -placement

arrival_summary "Tree as built"

# ------------------------------------------------------------------------------
# Branches of one clock meet
# ------------------------------------------------------------------------------
# The early branches are delayed ahead of their gates up to the latest one.
foreach round {1 2 3} {
  set changed 0
  foreach clock {lclk dclk} {
    set means  [branch_means $clock]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach {kind root} [dict get $::clock_branches $clock] {
      set count [buffers_for [expr {$latest - [dict get $means $kind]}]]
      if {$count > 0 && $root ne ""} {
        delay_chain [get_pins [list $root/A $root/B]] $count $delay_cell
        set changed 1
      }
    }
  }
  estimate_parasitics -placement
  if {!$changed} { break }
}
arrival_summary "Branches met"

# ------------------------------------------------------------------------------
# lclk target and dclk offset
# ------------------------------------------------------------------------------
# A clock is delayed as a whole ahead of its branch gates. One buffer is
# coarser than the offset's window, so the last buffer of each clock is sized
# to bring the offset to its target.
proc root_loads {clock} {
  set root_mux [get_cells u_clock_reset/u_${clock}_mux/u_mux]
  set root_net [get_nets -of_objects [get_pins -of_objects $root_mux -filter "direction == output"]]
  return [get_pins -of_objects $root_net -filter "direction == input"]
}

proc lane_offset {} {
  return [expr {[dict get [branch_means dclk] lane] - [dict get [branch_means lclk] lane]}]
}

# Both clocks first reach the lclk target together, then the later clock at
# the lane pins is delayed by whole buffers towards the offset.
set lclk_count [buffers_for [expr {$lclk_target - [dict get [branch_means lclk] lane]}]]
if {$lclk_count > 0} {
  delay_chain [root_loads lclk] $lclk_count $delay_cell
  delay_chain [root_loads dclk] $lclk_count $delay_cell
  estimate_parasitics -placement
}
set excess [expr {[lane_offset] - $dclk_offset}]
set count [buffers_for [expr {abs($excess)}]]
if {$count > 0} {
  delay_chain [root_loads [expr {$excess > 0 ? "lclk" : "dclk"}]] $count $delay_cell
  estimate_parasitics -placement
}

# One more buffer on each clock, each then sized in turn for the offset
set trim_buffers [list lclk [delay_chain [root_loads lclk] 1 $delay_cell] \
                       dclk [delay_chain [root_loads dclk] 1 $delay_cell]]
estimate_parasitics -placement
set trim_masters {}
foreach {clock trim_buffer} $trim_buffers {
  set best_master ""
  set best_error  0
  foreach master $::env(TOP_CTS_TRIM_CELLS) {
    replace_cell $trim_buffer [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    set error [expr {abs([lane_offset] - $dclk_offset)}]
    if {$best_master eq "" || $error < $best_error} {
      set best_master $master
      set best_error  $error
    }
  }
  replace_cell $trim_buffer [lindex [get_lib_cells */$best_master] 0]
  estimate_parasitics -placement
  lappend trim_masters $best_master
}
set best_master [join $trim_masters " and "]
arrival_summary "Offset set with $best_master"

unset_case_analysis [get_ports test_mode]
utl::info FLW 951 "Clock delay buffers added: $::balance_index"
