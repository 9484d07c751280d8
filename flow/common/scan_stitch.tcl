# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, then traced
# ============================================================================

# Settings
set block        [ord::get_db_block]
set chain_count  [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set first_bit    [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
set in_port      [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_port     [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set exclude      [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*sync_stage1*"}]
set balance      [expr {[info exists ::env(SCAN_BALANCE)] ? $::env(SCAN_BALANCE) : 0.10}]
set check_only   [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)}]
set lockup_drive DLLx1

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

namespace eval scan {

  variable roots
  array unset roots

  proc is_flop {inst} {
    return [string match "SDFH*" [[$inst getMaster] getName]]
  }

  proc is_lockup {inst} {
    return [string match "DLL*" [[$inst getMaster] getName]]
  }

  # Repair and hold buffers may sit anywhere on a chain after placement
  proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }

  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  proc single_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  # A clock tree is named by its root net. The walk goes up through buffers,
  # inverters and clock gates, and stops at a port or at a cell of several
  # inputs (the test clock mux).
  proc clock_root {net} {
    variable roots
    if {![info exists roots($net)]} { set roots($net) [clock_root_walk $net] }
    return $roots($net)
  }

  proc clock_root_walk {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} { return [$net getName] }
      set inst [$driver getInst]
      if {[string match "ICG*" [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} { return [$net getName] }
      set net [[lindex $inputs 0] getNet]
    }
    return [$net getName]
  }

  proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "unclocked" }
    return [clock_root $net]
  }

  # Scan loads reached from a net through buffers: SI and lockup D pins, and
  # scan output ports
  proc scan_loads {net out_port} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach bterm [$net getBTerms] {
        if {[string match "$out_port\\\[*" [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_lockup $inst] && $pin eq "D"} {
          lappend found [list lockup $inst]
        } elseif {[is_buffer $inst]} {
          set output [single_output $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    return $found
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc corners {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    return [list [list $x_min $y_max] [list $x_max $y_max] [list $x_min $y_min] [list $x_max $y_min]]
  }

  # A serpentine of horizontal strips, started from the corner nearest to a
  # point. The strip height that makes the walk shortest is sqrt(3 A / n)
  # for n flops spread over an area A.
  proc serpentine {insts row_height position} {
    lassign [corners $insts] north_west - - south_east
    lassign $north_west x_min y_max
    lassign $south_east x_max y_min
    set area [expr {double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
    set strip_rows [expr {max(1, int(round(sqrt(3.0 * $area / [llength $insts]) / $row_height)))}]
    set strip_height [expr {$strip_rows * $row_height}]

    set best {}
    set best_distance inf
    foreach from_north {1 0} {
      foreach east_first {0 1} {
        set keyed {}
        foreach inst $insts {
          lassign [$inst getLocation] x y
          set strip [expr {$from_north ? ($y_max - $y) / $strip_height : ($y - $y_min) / $strip_height}]
          set along [expr {($strip + $east_first) % 2 == 0 ? $x : -$x}]
          lappend keyed [list $inst $strip $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set distance [distance [[lindex $keyed 0 0] getLocation] $position]
        if {$distance < $best_distance} {
          set best $keyed
          set best_distance $distance
        }
      }
    }
    set walk {}
    foreach entry $best { lappend walk [lindex $entry 0] }
    return $walk
  }

  proc excluded {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return 1 }
    }
    return 0
  }

}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

if {!$check_only} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan::is_flop $inst]} { lappend flops $inst }
  }
  if {[llength $flops] < $chain_count} {
    utl::error FLW 970 "Only [llength $flops] scan flops for $chain_count chains."
  }

  # Flops by clock tree
  set domains {}
  foreach inst $flops {
    dict lappend domains [scan::flop_domain $inst] $inst
  }

  # Flops that share a clock net before the tree is built (a clock gate's
  # output or the root) end up on one branch of it. Chains go through each
  # such group in one piece, since a link between two branches needs a hold
  # buffer more often than not. Trees follow one another from north to south,
  # and within a tree each group starts next to the end of the one before.
  set ordered_domains {}
  dict for {domain insts} $domains {
    set y_sum 0.0
    foreach inst $insts { set y_sum [expr {$y_sum + [lindex [$inst getLocation] 1]}] }
    lappend ordered_domains [list $domain [expr {$y_sum / [llength $insts]}]]
  }
  set ordered_domains [lsort -real -decreasing -index 1 $ordered_domains]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set position [list [$core xMin] [$core yMax]]
  set order {}
  foreach item $ordered_domains {
    set groups {}
    foreach inst [dict get $domains [lindex $item 0]] {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    while {[dict size $groups] > 0} {
      set nearest ""
      set nearest_distance inf
      dict for {net insts} $groups {
        foreach corner [scan::corners $insts] {
          set distance [scan::distance $corner $position]
          if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
          }
        }
      }
      set walk [scan::serpentine [dict get $groups $nearest] $row_height $position]
      lappend order {*}$walk
      set position [[lindex $walk end] getLocation]
      dict unset groups $nearest
    }
  }

  # Cut into equal chains
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $order $first $last]
  }

  # Links
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set in_bterm  [$block findBTerm "$in_port\[$bit\]"]
    set out_bterm [$block findBTerm "$out_port\[$bit\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      utl::error FLW 971 "Scan ports $in_port\[$bit\] or $out_port\[$bit\] are missing."
    }

    # Chain input, after any port buffer
    set source_net [$in_bterm getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "$in_port\[$bit\]"]
      $in_bterm connect $source_net
    }
    while {[llength [$source_net getITerms]] == 1} {
      set inst [[lindex [$source_net getITerms] 0] getInst]
      if {![scan::is_buffer $inst]} break
      set source_net [[scan::single_output $inst] getNet]
    }

    set previous NULL
    foreach inst [lindex $chains $chain] {
      if {$previous ne "NULL"} {
        set source_net [[$previous findITerm QN] getNet]
        if {$source_net eq "NULL"} {
          set source_net [odb::dbNet_create $block "[$previous getName]__scan"]
          [$previous findITerm QN] connect $source_net
        }

        # Lockup on the source tree, transparent while its clock is low,
        # holds the bit for the half cycle in which the next tree may still
        # be late
        if {[scan::flop_domain $previous] ne [scan::flop_domain $inst]} {
          regexp {_(ASAP7_75t_[A-Z]+)$} [[$previous getMaster] getName] -> flavour
          set master [[ord::get_db] findMaster ${lockup_drive}_$flavour]
          set name "scan_lockup_${bit}_$lockups"
          set latch [odb::dbInst_create $block $master $name]
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm D] connect $source_net
          set source_net [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $source_net
          $latch setLocation {*}[$previous getLocation]
          $latch setPlacementStatus PLACED
          incr lockups
        }
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source_net
      set previous $inst
    }
    set end_net [[$previous findITerm QN] getNet]

    # The RTL ties the output low, perhaps through a port buffer. The tie's
    # load is moved to the chain's last flop and a tie left unloaded goes.
    set load $out_bterm
    set net [$out_bterm getNet]
    while {1} {
      if {$net eq "NULL"} {
        set tie_net NULL
        break
      }
      set driver [scan::net_driver $net]
      if {$driver eq "NULL"} {
        utl::error FLW 972 "$out_port\[$bit\] has no driver and is no tied output."
      }
      set driver_inst [$driver getInst]
      if {[string match "TIE*" [[$driver_inst getMaster] getName]]} {
        set tie_net $net
        break
      }
      if {![scan::is_buffer $driver_inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        utl::error FLW 973 "$out_port\[$bit\] is not tied through buffers, [$driver_inst getName] drives it."
      }
      set load [$driver_inst findITerm A]
      set net [$load getNet]
    }
    $load disconnect
    $load connect $end_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[scan::net_driver $tie_net] getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  if {$lockups > 0} { global_connect }
  utl::info FLW 974 "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches."
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Each chain is followed from its input port to its output port. Every scan
# flop must be met exactly once, a change of clock tree must pass a lockup
# clocked by the tree it leaves, and no chain may end on an excluded flop.
set failures {}
set visited {}
set lengths {}
set lockups_seen 0
set scan_total 0
foreach inst [$block getInsts] {
  if {[scan::is_flop $inst]} { incr scan_total }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set in_bterm [$block findBTerm "$in_port\[$bit\]"]
  set length 0
  set wire 0
  set domains_passed {}
  set previous NULL
  set latch NULL
  set net [expr {$in_bterm eq "NULL" ? "NULL" : [$in_bterm getNet]}]
  set end ""
  set broken 0
  while {!$broken} {
    if {$net eq "NULL"} {
      set broken 1
      lappend failures "chain $bit is open after [expr {$previous eq "NULL" ? "its input" : [$previous getName]}]"
      break
    }
    set loads [scan::scan_loads $net $out_port]
    if {[llength $loads] != 1} {
      set broken 1
      lappend failures "chain $bit has [llength $loads] scan loads after [expr {$previous eq "NULL" ? "its input" : [$previous getName]}]"
      break
    }
    lassign [lindex $loads 0] kind inst
    if {$kind eq "port"} {
      set end [$inst getName]
      break
    }
    if {$kind eq "lockup"} {
      if {$latch ne "NULL" || $previous eq "NULL"} {
        lappend failures "chain $bit has a misplaced lockup [$inst getName]"
        set broken 1
        break
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $visited $inst]} {
      lappend failures "chain $bit meets [$inst getName] a second time"
      set broken 1
      break
    }
    dict set visited $inst $bit
    set domain [scan::flop_domain $inst]
    if {$previous ne "NULL"} {
      set previous_domain [scan::flop_domain $previous]
      if {$domain ne $previous_domain && $latch eq "NULL"} {
        lappend failures "chain $bit passes from $previous_domain to $domain at [$inst getName] without a lockup"
      }
      if {$latch ne "NULL"} {
        if {$domain eq $previous_domain} {
          lappend failures "chain $bit has a lockup [$latch getName] inside $domain"
        }
        if {[scan::clock_root [[$latch findITerm CLK] getNet]] ne $previous_domain} {
          lappend failures "chain $bit lockup [$latch getName] is not clocked by $previous_domain"
        }
        incr lockups_seen
      }
    }
    if {[lsearch -exact $domains_passed $domain] < 0} { lappend domains_passed $domain }
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set latch NULL
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }

  if {!$broken} {
    if {$end ne "$out_port\[$bit\]"} {
      lappend failures "chain $bit ends on port $end"
    }
    if {$previous ne "NULL" && [scan::excluded [$previous getName] $exclude]} {
      lappend failures "chain $bit ends on excluded flop [$previous getName]"
    }
  }
  lappend lengths $length
  utl::info FLW 975 [format "  chain %2d  %5d flops  %8.0f um  %s" $bit $length \
    [expr {double($wire) / [$block getDbUnitsPerMicron]}] [join $domains_passed " > "]]
}

# Balance
set chained [dict size $visited]
if {$chained != $scan_total} {
  lappend failures "[expr {$scan_total - $chained}] of $scan_total scan flops are on no chain"
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  if {$mean == 0 || abs($length - $mean) > $balance * $mean} {
    lappend failures [format "chain %d has %d flops, more than %.0f%% from the mean of %.1f" \
      [expr {$first_bit + $chain}] $length [expr {100 * $balance}] $mean]
  }
}

utl::info FLW 976 [format "Scan trace: %d of %d scan flops chained, mean length %.1f, %d lockup latches" \
  $chained $scan_total $mean $lockups_seen]
foreach failure $failures {
  utl::warn FLW 977 "Scan trace: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 978 "Scan trace failed with [llength $failures] faults."
}
utl::info FLW 979 "Scan trace: PASS"
