# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with every lane copy
# ==============================================================================

# One corner and one mode a session, in sta, with the inputs named by
# scripts/flat_timing.py. The last line is the verdict.

# ------------------------------------------------------------------------------
# Limits (ps)
# ------------------------------------------------------------------------------
set lane_lclk_insertion_max  595.0   ;# from the top's lclk pin, slow corner
set lane_dclk_insertion_max  714.0   ;# from the top's lclk pin, slow corner
set lane_txclk_insertion_max 350.0   ;# from the lane edge, slow corner
set level_skew_max           80.0
set hierarchy_skew_max       100.0
set pin_offset_nominal       120.0   ;# dclk after lclk at each lane's pins, slow corner
set pin_offset_tolerance     15.0
set crossing_pair_max        100.0
set lane_count               8

# Clock periods that the constraints must give, in ps
set mode_periods [dict create func {lclk 895.1} shift {tclk 10000.0}]

set misses 0
set corner ""
set mode ""

proc say {text} {
  puts "flat_timing: $text"
}

proc miss {text} {
  incr ::misses
  puts "flat_timing: FAIL $text"
}

proc verdict {} {
  if {$::misses == 0} {
    puts "FLAT_TIMING PASS $::mode $::corner"
  } else {
    puts "FLAT_TIMING FAIL $::mode $::corner: $::misses misses"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

# Clock arrival at a pin, midway between its early and late arrival as the
# sign-off's port budgets take it, and the late arrival alone
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
proc load_design {} {
  global corner mode lane_count

  set corner [setting FLAT_CORNER]
  set mode   [setting FLAT_MODE]
  if {$corner ni {slow typical fast}} { error "FLAT_CORNER is '$corner', must be slow, typical or fast" }
  if {$mode ni {func shift}} { error "FLAT_MODE is '$mode', must be func or shift" }
  say "corner $corner, mode $mode"

  set libraries [setting FLAT_LIBS]
  foreach library $libraries {
    if {![file readable $library]} { error "Liberty $library does not exist" }
  }
  set sdc          [input_file FLAT_SDC]
  set top_netlist  [input_file FLAT_TOP_NETLIST]
  set lane_netlist [input_file FLAT_LANE_NETLIST]
  set top_spef     [input_file FLAT_TOP_SPEF]
  set lane_spef    [input_file FLAT_LANE_SPEF]

  foreach library $libraries {
    read_liberty $library
  }
  say "[llength $libraries] Liberty files"

  # Netlists
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design deodar_jtx
  say "top netlist $top_netlist"
  say "lane netlist $lane_netlist"

  set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]
  set expected {}
  for {set index 0} {$index < $lane_count} {incr index} { lappend expected u_lane$index }
  if {$lanes ne $expected} {
    error "lane instances are '$lanes', expected '$expected'"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical] || ![llength [get_cells -quiet $lane/*]]} {
      error "$lane is empty: the lane netlist does not define jtx_lane"
    }
  }

  # Parasitics: the top's, then each lane copy's under its instance
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  say "top parasitics $top_spef"
  say "lane parasitics $lane_spef, read for [llength $lanes] copies"

  # Constraints as the top's sign-off applied them. That file is written in
  # ns, and every figure here is in ps.
  if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "the Liberty time unit is [sta::unit_scale_abbrev_suffix time], not ps"
  }
  # A warning while reading means that some constraint matched nothing.
  set_cmd_units -time ns
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  set_cmd_units -time ps
  puts -nonewline $output
  set problems [regexp -all -line -inline {^(?:Warning|Error).*$} $output]
  if {$failed} { lappend problems $message }
  if {[llength $problems]} {
    error "$sdc does not read cleanly ([llength $problems] messages), first '[lindex $problems 0]'"
  }
  say "constraints $sdc"
  check_constraints $sdc

  # The lane's own crossings into and out of txclk, bounded as in the lane's
  # functional constraints, now on the top's clock names. The top's view of
  # a lane leaves them out.
  if {$mode eq "func"} {
    # Phase FIFO pointer, words and lclk reset into txclk: Gray pointer and
    # qualified words, bounded to one txclk cycle
    set_max_delay 895.1 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks txclk*]
    set_false_path -hold -from [get_clocks lclk] -to [get_clocks txclk*]
    # Read side state into the dclk register file through a synchronizer
    set_max_delay 895.1 -ignore_clock_latency -from [get_clocks txclk*] -to [get_clocks dclk]
    set_false_path -hold -from [get_clocks txclk*] -to [get_clocks dclk]
  }
  set_propagated_clock [all_clocks]
  return $lanes
}

# The mode's clock periods, and the reference registers of the port budgets,
# which must all be in the flat netlist
proc check_constraints {sdc} {
  global mode mode_periods
  dict for {clock period} [dict get $mode_periods $mode] {
    set clocks [get_clocks -quiet $clock]
    if {![llength $clocks]} { error "$sdc defines no clock $clock" }
    set read [get_property $clocks period]
    if {abs($read - $period) > 0.05} {
      error "$sdc gives $clock a period of $read ps, not $period ps"
    }
  }

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set pattern {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  set matches [regexp -all -inline $pattern $text]
  if {[llength $matches] != 3 * [regexp -all -- {-reference_pin} $text]} {
    error "$sdc has a -reference_pin in a form that is not parsed here"
  }
  set references {}
  foreach {match clock pin} $matches {
    dict set references $pin $clock
  }
  dict for {pin clock} $references {
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "reference pin $pin of $clock in $sdc is not in the flat netlist"
    }
    say "port budgets on $clock against $pin"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver without parasitics counts only when its net has a load.
proc check_annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set names {}
  set counted 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq ""} { continue }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} { incr counted; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} { incr counted; continue }
    if {[regexp {^\S+$} $line]} { lappend names $line; continue }
    error "unparsed line in the annotation report: '$line'"
  }
  if {$counted != 2} { error "the annotation report has no driver counts" }

  set loaded {}
  foreach name $names {
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "annotation report names '$name', which is neither pin nor port"
    }
    if {$net eq "" || $net eq "NULL"} { continue }
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} { incr loads }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} { lappend loaded $name }
  }
  say "parasitics: $count drivers unannotated, [llength $loaded] of them loaded; $partial partially annotated"
  if {[llength $loaded] > 0} {
    miss "parasitics: [llength $loaded] loaded drivers have no parasitics, first [lrange $loaded 0 9]"
  }
  if {$partial > 0} {
    miss "parasitics: $partial drivers are only partially annotated"
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc slack_figures {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { return {} }
  set wns [get_property [lindex $worst 0] slack]
  set where [get_full_name [get_property [lindex $worst 0] endpoint]]
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0.0 \
                 -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  set endpoints {}
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
    lappend endpoints [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [list $wns $tns [llength $failing] $where $endpoints]
}

proc check_slack {lanes} {
  set groups {}
  foreach group [sta::path_group_names] {
    if {$group ne "unconstrained"} { lappend groups $group }
  }
  say [format "%-6s %-12s %10s %12s %9s  %s" check group wns_ps tns_ps failing worst_endpoint]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set timed 0
    foreach group $groups {
      set figures [slack_figures $group $delay]
      if {![llength $figures]} { continue }
      incr timed
      lassign $figures wns tns failing where endpoints
      say [format "%-6s %-12s %10.1f %12.1f %9d  %s" $check [string map {" " _} $group] $wns $tns $failing $where]
      if {$failing > 0} {
        # Failing endpoints by level, with each level's worst
        set counts {}
        set worst_by_level {}
        foreach endpoint [lsort -real -index 0 $endpoints] {
          lassign $endpoint slack name
          set level top
          regexp {^(u_lane\d+)/} $name -> level
          dict incr counts $level
          if {![dict exists $worst_by_level $level]} {
            dict set worst_by_level $level $endpoint
            say [format "  %-8s worst %s %8.1f ps at %s" $level $check $slack $name]
          }
        }
        miss "$check $group: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $failing endpoints ([join [lmap {level count} $counts {format "%s %d" $level $count}] {, }])"
      }
    }
    if {$timed == 0} {
      miss "$check: no path is timed"
    }
  }
}

# Worst slack at the top's ports by interface, for comparison with the top's
# sign-off. These paths are judged with the rest above.
proc port_figures {} {
  set interfaces {
    sysref     from {sysref}
    trigger    from {trigger}
    dclk_phase to   {dclk_phase}
    apb_in     from {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}
    apb_out    to   {pready pslverr prdata[*] irq}
    scan_in    from {scan_in[*]}
    scan_out   to   {scan_out[*]}
  }
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    lappend interfaces ser_data$lane to [list ser_data$lane\[*\]]
  }
  say [format "%-11s %10s %10s  %s" port setup_ps hold_ps worst_hold_path]
  foreach {label side patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "no port matches $patterns"
    }
    set figures {}
    set where "-"
    foreach delay {max min} {
      set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend figures "-"
        continue
      }
      set worst [lindex $paths 0]
      lappend figures [format %.1f [get_property $worst slack]]
      if {$delay eq "min"} {
        set where "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
      }
    }
    say [format "%-11s %10s %10s  %s" $label {*}$figures $where]
  }
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------
# Edge-triggered registers of one clock, without macros. all_registers follows
# arcs that case analysis disables, such as the tclk input of a lane's txclk
# mux, whose pin carries lclk, so a register is kept only where the timer
# propagates the clock to its pin.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} { continue }
    if {$clock ni [lmap reached [get_property $pin clocks] {get_name $reached}]} { continue }
    lappend sinks $pin
  }
  return $sinks
}

# In func every register takes exactly one clock, so a second one means that a
# test clock mux was not held by test_mode.
proc check_single_clocks {} {
  set shared {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lsort [lmap reached [get_property $pin clocks] {get_name $reached}]]
    if {[llength $clocks] > 1} {
      lappend shared "[get_full_name $pin] ([join $clocks {, }])"
    }
  }
  say "registers reached by more than one clock: [llength $shared]"
  if {[llength $shared]} {
    miss "[llength $shared] registers reached by more than one clock, first [join [lrange $shared 0 4] {; }]"
  }
}

# Skew limits are the slow corner's, where the targets stand; the other
# corners are reported.
proc spread {label pins limit} {
  if {![llength $pins]} {
    miss "$label: no registers"
    return
  }
  set values {}
  foreach pin $pins {
    lappend values [list [arrival $pin] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  say [format "%-26s %6d sinks  min %6.1f  max %6.1f  skew %5.1f ps (limit %.0f at slow)" \
    $label [llength $values] [lindex $low 0] [lindex $high 0] $skew $limit]
  if {$::corner eq "slow" && $skew > $limit} {
    miss [format "%s: %d registers, skew %.1f ps over %.0f (earliest %s, latest %s)" $label [llength $values] \
      $skew $limit [lindex $low 1] [lindex $high 1]]
  }
}

# The top cell or port that drives a lane pin, and the lane's first loads.
# The lane edge is taken at that driver, so the wire over the edge counts to
# the lane's side.
proc edge_driver {lane pin_name} {
  set net [get_nets -of_objects [get_pins $lane/$pin_name]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} { continue }
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] == 1} { return [sta::find_pin [get_full_name $ports]] }
  error "no driver for $lane/$pin_name"
}

proc edge_loads {lane pin_name} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $lane/$pin_name]] {
    if {[get_property $pin is_hierarchical]} { continue }
    if {[get_property $pin direction] eq "input"} { lappend loads $pin }
  }
  if {![llength $loads]} { error "no load of $lane/$pin_name inside the lane" }
  return $loads
}

proc earliest {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin}]]
}

proc check_clocks {lanes} {
  global corner lane_lclk_insertion_max lane_dclk_insertion_max lane_txclk_insertion_max \
    level_skew_max hierarchy_skew_max pin_offset_nominal pin_offset_tolerance

  # Registers of each domain by level. The divider is clocked at the lclk
  # root, apart from the balanced tree, by design.
  foreach clock {lclk dclk} {
    set top_sinks($clock) {}
    foreach lane $lanes { set lane_sinks($lane,$clock) {} }
    foreach pin [clock_sinks $clock] {
      set name [get_full_name $pin]
      if {[regexp {^(u_lane\d+)/} $name -> lane]} {
        lappend lane_sinks($lane,$clock) $pin
      } elseif {![string match *divider* $name]} {
        lappend top_sinks($clock) $pin
      }
    }
  }
  if {[llength [get_clocks -quiet pclk]]} {
    set top_sinks(pclk) [clock_sinks pclk]
  }

  # Insertion at lane flops from the top's pins
  say "clock arrivals, midway between early and late, in ps"
  foreach {clock limit} [list lclk $lane_lclk_insertion_max dclk $lane_dclk_insertion_max] {
    set worst 0.0
    set worst_late 0.0
    set where ""
    foreach lane $lanes {
      foreach pin $lane_sinks($lane,$clock) {
        set value [arrival $pin]
        if {$value > $worst} { set worst $value; set where [get_full_name $pin] }
        set worst_late [expr {max($worst_late, [late_arrival $pin])}]
      }
    }
    say [format "insertion %-4s at lane flops  %6.1f ps, late %6.1f ps (limit %.0f at slow) at %s" $clock $worst $worst_late $limit $where]
    if {$corner eq "slow" && $worst > $limit} {
      miss [format "insertion %s at lane flops %.1f ps over %.0f (%s)" $clock $worst $limit $where]
    }
  }

  # txclk registers of each lane, and of each txclk at both levels
  foreach lane $lanes { set txclk_sinks($lane) {} }
  set txclk_clocks [lsort [lmap clock [get_clocks -quiet txclk*] {get_name $clock}]]
  foreach clock $txclk_clocks {
    set hierarchy_sinks($clock) [clock_sinks $clock]
    foreach pin $hierarchy_sinks($clock) {
      if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
        lappend txclk_sinks($lane) $pin
      } else {
        lappend top_sinks($clock) $pin
      }
    }
  }

  # Each lane's pins: dclk after lclk, and txclk from the lane edge
  say [format "%-8s %9s %9s %9s %12s %9s %12s" lane lclk_pin dclk_pin offset offset_loads txclk_pin txclk_insert]
  foreach lane $lanes {
    set lclk_edge [arrival [edge_driver $lane lclk]]
    set dclk_edge [arrival [edge_driver $lane dclk]]
    set offset [expr {$dclk_edge - $lclk_edge}]
    set offset_loads [expr {[earliest [edge_loads $lane dclk]] - [earliest [edge_loads $lane lclk]]}]
    set txclk_edge [arrival [edge_driver $lane txclk]]
    if {![llength $txclk_sinks($lane)]} {
      miss "$lane: no txclk registers"
      continue
    }
    set txclk_insertion [expr {[tcl::mathfunc::max {*}[lmap pin $txclk_sinks($lane) {arrival $pin}]] - $txclk_edge}]
    say [format "%-8s %9.1f %9.1f %9.1f %12.1f %9.1f %12.1f" $lane $lclk_edge $dclk_edge $offset $offset_loads $txclk_edge $txclk_insertion]
    if {$corner eq "slow" && abs($offset - $pin_offset_nominal) > $pin_offset_tolerance} {
      miss [format "%s: dclk-to-lclk pin offset %.1f ps, outside %.0f +/- %.0f" $lane $offset $pin_offset_nominal $pin_offset_tolerance]
    }
    if {$corner eq "slow" && $txclk_insertion > $lane_txclk_insertion_max} {
      miss [format "%s: txclk insertion %.1f ps from the lane edge, over %.0f" $lane $txclk_insertion $lane_txclk_insertion_max]
    }
  }

  # Skew per domain at each level, then through the hierarchy
  foreach clock [array names top_sinks] {
    spread "top $clock" $top_sinks($clock) $level_skew_max
  }
  foreach lane $lanes {
    foreach clock {lclk dclk} {
      spread "$lane $clock" $lane_sinks($lane,$clock) $level_skew_max
    }
    spread "$lane txclk" $txclk_sinks($lane) $level_skew_max
  }
  foreach clock {lclk dclk} {
    set all $top_sinks($clock)
    foreach lane $lanes { lappend all {*}$lane_sinks($lane,$clock) }
    spread "hierarchy $clock" $all $hierarchy_skew_max
  }
  if {![llength $txclk_clocks]} { miss "the constraints define no txclk clock" }
  foreach clock $txclk_clocks {
    spread "hierarchy $clock" $hierarchy_sinks($clock) $hierarchy_skew_max
  }
  set memory_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
  if {[llength $memory_pins]} {
    set values [lmap pin $memory_pins {arrival $pin}]
    say [format "memory clock pins           %6d pins   min %6.1f  max %6.1f (not judged)" \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# ------------------------------------------------------------------------------
# Crossing pairs
# ------------------------------------------------------------------------------
# Every lclk and dclk register pair joined by a path into a data pin. The
# launch registers of each capture pin are listed first, since each new query
# frees the path objects of the one before.
proc check_crossings {lanes} {
  global crossing_pair_max
  set pairs {}
  foreach {from to} {dclk lclk lclk dclk} {
    set captures {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} { continue }
      if {[get_property $endpoint lib_pin_name] ne "D"} { continue }
      lappend captures [get_full_name $endpoint]
    }
    foreach capture $captures {
      set launches {}
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_pins $capture] -path_delay max \
                      -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
        set startpoint [get_property $path startpoint]
        if {[get_property $startpoint is_port]} { continue }
        lappend launches [get_full_name [get_cells -of_objects $startpoint]]
      }
      foreach launch [lsort -unique $launches] {
        dict set pairs [list $from $launch $to [get_full_name [get_cells -of_objects [get_pins $capture]]]] 1
      }
    }
  }

  set counts {}
  set captures_by_level {}
  set worst {}
  set over {}
  foreach key [dict keys $pairs] {
    lassign $key from launch to capture
    set launch_pin  [get_pins -of_objects [get_cells $launch] -filter "is_clock == 1"]
    set capture_pin [get_pins -of_objects [get_cells $capture] -filter "is_clock == 1"]
    set difference [expr {[arrival $capture_pin] - [arrival $launch_pin]}]
    set level top
    regexp {^(u_lane\d+)/} $capture -> level
    dict incr counts $level
    dict set captures_by_level $level $capture 1
    if {![dict exists $worst $level] || abs($difference) > abs([lindex [dict get $worst $level] 0])} {
      dict set worst $level [list $difference $from $launch $to $capture]
    }
    if {abs($difference) > $crossing_pair_max} {
      dict incr over $level
      lappend far [list $difference $from $launch $to $capture]
    }
  }

  # The 20 pairs furthest apart, then a miss for each level
  if {[info exists far]} {
    foreach pair [lrange [lsort -real -decreasing -index 0 [lmap pair $far {lreplace $pair 0 0 [expr {abs([lindex $pair 0])}]}]] 0 19] {
      lassign $pair difference from launch to capture
      say [format "  over the limit: %s %s to %s %s, %.1f ps apart" $from $launch $to $capture $difference]
    }
  }

  say [format "%-8s %6s %9s %12s  %s" level pairs captures worst_ps pair]
  foreach level [concat top $lanes] {
    if {![dict exists $counts $level]} {
      miss "crossing pairs: none found in $level"
      continue
    }
    lassign [dict get $worst $level] difference from launch to capture
    say [format "%-8s %6d %9d %+12.1f  %s %s to %s %s" $level [dict get $counts $level] \
      [dict size [dict get $captures_by_level $level]] $difference $from $launch $to $capture]
    if {[dict exists $over $level]} {
      miss [format "crossing pairs in %s: %d of %d over %.0f ps, worst %+.1f ps (%s %s to %s %s)" $level \
        [dict get $over $level] [dict get $counts $level] $crossing_pair_max $difference $from $launch $to $capture]
    }
  }
  foreach lane $lanes {
    if {![dict exists $counts $lane]} { continue }
    set crossing 0
    foreach capture [dict keys [dict get $captures_by_level $lane]] {
      if {[string match $lane/u_crossing/* $capture]} { incr crossing }
    }
    say "$lane: $crossing u_crossing registers captured from the other clock"
    if {$crossing == 0} { miss "$lane: no u_crossing register in a crossing pair" }
  }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
if {[catch {
  set lanes [load_design]
  check_annotation
  check_slack $lanes
  port_figures
  if {$mode eq "func"} {
    check_single_clocks
    check_clocks $lanes
    check_crossings $lanes
  }
} message]} {
  miss "cannot run: $message"
}
verdict
if {$misses > 0} {
  exit 1
}
