# ==============================================================================
# cts_balance.tcl
# Branch delays for the planned arrivals
# ==============================================================================

# Targets at the slow corner: lclk at the lane pins no earlier than its
# target, dclk there by the offset after it, and the top's registers and
# memories with the lane flops, that is at the lane pins plus the lane's own
# insertion. Sourced after the tree on placement parasitics, and again with
# each branch's difference between a trial global route and the placement
# estimate added to its arrivals, where it corrects the same chains.
set lclk_target $::env(TOP_CTS_LCLK_ARRIVAL)
set dclk_offset $::env(TOP_CTS_DCLK_OFFSET)
set delay_cell  $::env(TOP_CTS_DELAY_CELL)
set ::delay_step $::env(TOP_CTS_DELAY_STEP)

# The flow's constraints leave test_mode free, so tclk would reach every
# functional sink through the root muxes. It is held low while arrivals are
# measured, and the derates are taken off, as the budgets are written.
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_propagated_clock [all_clocks]

proc estimate {} {
  estimate_parasitics -placement
}
estimate

# ------------------------------------------------------------------------------
# Lane insertion
# ------------------------------------------------------------------------------
# The lane's slow view carries the spread of its own tree as the clock pins'
# min and max clock tree paths. Their middle is where the lane flops sit.
proc lane_insertion {clock} {
  set lib_file ""
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *jtx_lane*.lib $file]} { set lib_file $file }
  }
  if {$lib_file eq ""} { error "cts_balance: no lane view among SLOW_LIB_FILES" }
  set stream [open $lib_file r]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { error "cts_balance: pin $clock not found in $lib_file" }
  set text [string range $text $start end]
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "cts_balance: no ${kind}_clock_tree_path for $clock in $lib_file"
    }
    dict set paths $kind $value
  }
  set low  [dict get $paths min]
  set high [dict get $paths max]
  set middle [expr {$low > 0.0 ? ($low + $high) / 2.0 : $high}]
  utl::info FLW 956 [format "Lane %s tree %.1f to %.1f ps, flops taken at %.1f ps" $clock $low $high $middle]
  return $middle
}
set insertion [dict create lclk [lane_insertion lclk] dclk [lane_insertion dclk]]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# Registers of one clock at the top, by the branch gate that their clock
# passes, found by walking each clock pin's net back to a gate
proc classify_registers {clock} {
  set kinds {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {jtx_lane fakeram_256x64}} { continue }
    if {[string match *divider* [get_full_name $pin]]} { continue }
    set kind none
    set load $pin
    for {set level 0} {$level < 60} {incr level} {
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

# Branches of each clock, from the gates that cts_prepare.tcl made
if {![info exists ::clock_branches]} {
  set ::clock_branches {}
  foreach clock {lclk dclk} {
    foreach kind {lane free gate memory} {
      if {[[ord::get_db_block] findInst ${clock}_${kind}_branch] ne "NULL"} {
        dict lappend ::clock_branches $clock $kind ${clock}_${kind}_branch
      }
    }
  }
}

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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

if {![info exists ::arrival_correction]} {
  set ::arrival_correction {}
}
proc correction {clock kind} {
  return [expr {[dict exists $::arrival_correction $clock $kind] ? [dict get $::arrival_correction $clock $kind] : 0.0}]
}

proc branch_means {clock} {
  set means {}
  foreach {kind gate} [dict get $::clock_branches $clock] {
    dict set means $kind [expr {[mean_arrival [branch_pins $clock $kind]] + [correction $clock $kind]}]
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

# The tree builder may hang the two inputs of a branch gate on different
# leaves, and leaves a gate unconnected that it takes for a macro. Both
# inputs go onto the net of the first connected input, so that one chain
# delays the gate.
foreach clock {lclk dclk} {
  set block [ord::get_db_block]
  set leaf NULL
  foreach {kind gate} [dict get $::clock_branches $clock] {
    set net [[[$block findInst $gate] findITerm A] getNet]
    if {$net ne "NULL"} {
      set leaf $net
      break
    }
  }
  foreach {kind gate} [dict get $::clock_branches $clock] {
    set inst [$block findInst $gate]
    set first [$inst findITerm A]
    if {[$first getNet] eq "NULL"} {
      $first connect $leaf
      utl::warn FLW 954 "Branch gate $gate was left unconnected by the tree builder, now on [$leaf getName]."
    }
    set second [$inst findITerm B]
    if {[$second getNet] ne [$first getNet]} {
      $second disconnect
      $second connect [$first getNet]
    }
  }
}
estimate
arrival_summary "Tree as found"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# lclk reaches the lane pins at its target, or later where the tree already
# does, or where dclk cannot come earlier than the offset after it. Where a
# register branch is already later than the lane flops would be, every
# target moves by that much, so that no branch needs a negative delay. The
# branches share their root's load, so the targets are found again in each
# round.
set ::chains {}
foreach clock {lclk dclk} {
  foreach {kind gate} [dict get $::clock_branches $clock] {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clock_delay_${clock}_${kind}_* [$inst getName]]} { lappend names [$inst getName] }
    }
    dict set ::chains $clock $kind $names
  }
}

# Delay in each branch's chain, which can be taken out again
proc chain_delay {names} {
  set total 0.0
  foreach name $names {
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    set total [expr {$total + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  }
  return $total
}

proc find_targets {} {
  upvar lclk_target lclk_target dclk_offset dclk_offset insertion insertion
  set means [dict create lclk [branch_means lclk] dclk [branch_means dclk]]
  set bare {}
  foreach clock {lclk dclk} {
    dict for {kind mean} [dict get $means $clock] {
      dict set bare $clock $kind [expr {$mean - [chain_delay [dict get $::chains $clock $kind]]}]
    }
  }
  set lane_lclk [expr {max($lclk_target, [dict get $bare lclk lane], [dict get $bare dclk lane] - $dclk_offset)}]
  foreach pass {1 2} {
    set target {}
    set excess 0.0
    foreach clock {lclk dclk} {
      set lane [expr {$lane_lclk + ($clock eq "dclk" ? $dclk_offset : 0.0)}]
      foreach {kind gate} [dict get $::clock_branches $clock] {
        set value [expr {$kind eq "lane" ? $lane : $lane + [dict get $insertion $clock]}]
        dict set target $clock $kind $value
        set excess [expr {max($excess, [dict get $bare $clock $kind] - $value)}]
      }
    }
    if {$excess <= 0.0} { break }
    set lane_lclk [expr {$lane_lclk + $excess}]
  }
  return [list $lane_lclk $target $means]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Each branch gets whole delay buffers for its difference, in rounds, and
# its last buffer is then sized from a list of cells to meet its target.
# The chain stands ahead of the gate's two inputs, at the gate.
proc add_delay {clock kind gate count cell} {
  set pins [get_pins [list $gate/A $gate/B]]
  set inst [[ord::get_db_block] findInst $gate]
  lassign [$inst getLocation] x y
  set added {}
  for {set i 0} {$i < $count} {incr i} {
    set index [llength [dict get $::chains $clock $kind]]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $gate/A]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_${clock}_${kind}_$index -net_name clock_delay_net_${clock}_${kind}_$index]
    dict set ::chains $clock $kind [concat [dict get $::chains $clock $kind] [list [get_full_name $buffer]]]
    lappend added [get_full_name $buffer]
  }
  return $added
}

# The buffer that drives the gate is the chain's last, sized for the target
proc last_in_chain {clock kind gate} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/A]] -filter "direction == output"]]
  set name [get_full_name $driver]
  return [expr {$name in [dict get $::chains $clock $kind] ? $name : ""}]
}

# remove_buffers with no names strips every buffer, so it is called only
# with a list in hand
proc drop_delay {clock kind gate count} {
  set names [dict get $::chains $clock $kind]
  set last [last_in_chain $clock $kind $gate]
  set removed [lrange [lsearch -all -inline -exact -not $names $last] 0 [expr {$count - 1}]]
  if {[llength $removed]} {
    remove_buffers {*}$removed
    dict set ::chains $clock $kind [lmap name $names {expr {$name in $removed ? [continue] : $name}}]
  }
}

foreach round {1 2 3 4} {
  lassign [find_targets] lane_lclk target means
  set changed 0
  foreach clock {lclk dclk} {
    foreach {kind gate} [dict get $::clock_branches $clock] {
      set error [expr {[dict get $target $clock $kind] - [dict get $means $clock $kind]}]
      set count [expr {int(round($error / $::delay_step))}]
      if {$count > 0} {
        add_delay $clock $kind $gate $count $delay_cell
        set changed 1
      } elseif {$count < 0 && [llength [dict get $::chains $clock $kind]] > 1} {
        drop_delay $clock $kind $gate [expr {-$count}]
        set changed 1
      }
    }
  }
  estimate
  if {!$changed} { break }
}

# Trim buffers, sized with the wires as they stand, one at a time
lassign [find_targets] lane_lclk target means
foreach clock {lclk dclk} {
  foreach {kind gate} [dict get $::clock_branches $clock] {
    set last [last_in_chain $clock $kind $gate]
    if {$last eq ""} {
      if {[dict get $target $clock $kind] - [dict get $means $clock $kind] < 10.0} { continue }
      set last [lindex [add_delay $clock $kind $gate 1 $delay_cell] 0]
      estimate
    }
    set pins [branch_pins $clock $kind]
    set goal [dict get $target $clock $kind]
    set best_master ""
    set best_error 0.0
    foreach master $::env(TOP_CTS_TRIM_CELLS) {
      replace_cell $last [lindex [get_lib_cells */$master] 0]
      set error [expr {abs([mean_arrival $pins] + [correction $clock $kind] - $goal)}]
      if {$best_master eq "" || $error < $best_error} {
        set best_master $master
        set best_error  $error
      }
    }
    replace_cell $last [lindex [get_lib_cells */$best_master] 0]
  }
}
estimate
lassign [find_targets] lane_lclk target means
arrival_summary [format "Balanced for lclk %.1f ps at the lane pins" $lane_lclk]

unset_case_analysis [get_ports test_mode]
set chain_count 0
dict for {clock kinds} $::chains {
  dict for {kind names} $kinds { incr chain_count [llength $names] }
}
utl::info FLW 951 "Clock delay buffers: $chain_count"
