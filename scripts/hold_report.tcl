# ==============================================================================
# hold_report.tcl
# Hold slack and hold-cell share of one level
# ==============================================================================

# One level, corner and mode a session, in openroad, with the inputs named
# by scripts/hold_report.py. The last line is the verdict.

source [file join [file dirname [file normalize [info script]]] cell_classes.tcl]

set hold_share_max [dict create jtx_lane 8.0 deodar_jtx 10.0]   ;# % of cell area

set misses 0
set level ""
set corner ""
set mode ""

proc say {text} {
  puts "hold_report: $text"
}

proc miss {text} {
  incr ::misses
  puts "hold_report: FAIL $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} { error "$name: $path does not exist" }
  return $path
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
proc load_design {} {
  global level corner mode hold_share_max
  set level  [setting HOLD_LEVEL]
  set corner [setting HOLD_CORNER]
  set mode   [setting HOLD_MODE]
  if {![dict exists $hold_share_max $level]} { error "HOLD_LEVEL is '$level', must be jtx_lane or deodar_jtx" }
  if {$corner ni {slow typical fast}} { error "HOLD_CORNER is '$corner', must be slow, typical or fast" }
  if {$mode ni {func shift}} { error "HOLD_MODE is '$mode', must be func or shift" }

  set libraries [setting HOLD_LIBS]
  foreach library $libraries {
    if {![file readable $library]} { error "Liberty $library does not exist" }
  }
  set odb  [input_file HOLD_ODB]
  set sdc  [input_file HOLD_SDC]
  set spef [input_file HOLD_SPEF]

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb
  if {[[ord::get_db_block] getName] ne $level} {
    error "$odb holds [[ord::get_db_block] getName], not $level"
  }
  read_spef $spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE $corner
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  say "$level, $mode mode, $corner corner"
  say "database   $odb"
  say "parasitics $spef"
  say "constraints $sdc"
}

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
# Hold slack
# ------------------------------------------------------------------------------
proc check_hold {} {
  global level corner mode
  say [format "      %-10s %-6s %-8s %-12s %10s %12s %10s  %s" level mode corner group hold_wns_ps hold_tns_ps violating worst_endpoint]
  set timed 0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} { continue }
    set worst [find_timing_paths -path_group [list $group] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} { continue }
    incr timed
    set wns [get_property [lindex $worst 0] slack]
    set where [get_full_name [get_property [lindex $worst 0] endpoint]]
    set failing [find_timing_paths -path_group [list $group] -path_delay min -slack_max 0.0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
    say [format "slack %-10s %-6s %-8s %-12s %10.1f %12.1f %10d  %s" $level $mode $corner [string map {" " _} $group] \
      $wns $tns [llength $failing] $where]
    if {[llength $failing]} {
      miss [format "hold %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $group $wns $tns [llength $failing]]
    }
  }
  if {$timed == 0} { miss "hold: no path is timed" }
}

# ------------------------------------------------------------------------------
# Hold-cell share
# ------------------------------------------------------------------------------
proc check_share {} {
  global level hold_share_max
  set block [ord::get_db_block]
  set figures [cell_figures $block]
  set limit [dict get $hold_share_max $level]

  # Buffers and delay cells apart, by master
  set counts [dict create buffers 0 delay_cells 0]
  set areas  [dict create buffers 0.0 delay_cells 0.0]
  dict for {name count} [dict get $figures masters] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name in the database's libraries" }
    set area [expr {$count * [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set kind [expr {[string match HB* $name] ? "delay_cells" : "buffers"}]
    dict incr counts $kind $count
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set hold_area [expr {[dict get $areas buffers] + [dict get $areas delay_cells]}]
  if {abs($hold_area - [dict get $figures hold_area]) > 0.01} {
    error [format "hold cells by master add up to %.2f um2, not %.2f um2" $hold_area [dict get $figures hold_area]]
  }
  set share [expr {100.0 * $hold_area / [dict get $figures area]}]
  say [format "      %-10s %8s %12s %12s %12s %14s %8s %6s" level buffers buffer_um2 delay_cells delay_um2 cell_area_um2 share_% limit]
  say [format "cells %-10s %8d %12.2f %12d %12.2f %14.2f %8.2f %6.1f" $level \
    [dict get $counts buffers] [dict get $areas buffers] [dict get $counts delay_cells] [dict get $areas delay_cells] \
    [dict get $figures area] $share $limit]
  if {[dict size [dict get $figures masters]]} {
    say "$level hold cells by master: [join [lmap {name count} [dict get $figures masters] {format "%s %d" $name $count}] {, }]"
  }
  if {$share >= $limit} {
    miss [format "%s: hold buffers and delay cells are %.2f%% of cell area, limit under %.0f%%" $level $share $limit]
  }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
if {[catch {
  load_design
  check_annotation
  check_hold
  check_share
} message]} {
  miss "cannot run: $message"
}
if {$misses == 0} {
  puts "HOLD_REPORT PASS $level $mode $corner"
} else {
  puts "HOLD_REPORT FAIL $level $mode $corner: $misses misses"
  exit 1
}
