# ==============================================================================
# clock_wire_report.tcl
# Clock wire RC, placement estimate against routed extraction
# ==============================================================================

# The extraction and the placement estimate can't share one session
# (EST-0104), so the report runs in two steps on the same database. The
# extract step writes what it measured to RESULTS_DIR, and the estimate step
# reads it, estimates twice (the flow's clock wire RC, then the corrected
# one) and prints the comparison.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(CLOCK_WIRE_STEP)
if {$step ni {extract estimate}} {
  error "clock_wire_report: CLOCK_WIRE_STEP must be extract or estimate, not '$step'"
}
set odb $::env(REPORT_ODB)
set measured $::env(RESULTS_DIR)/clock_wire_[file rootname $odb].tcl

read_db $::env(RESULTS_DIR)/$odb
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(JTX_CONSTRAINTS_DIR)/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Clock nets and classes
# ------------------------------------------------------------------------------
# The memory trunk's risers carry _riser_ too, so _memory_ is matched first.
proc net_class {name} {
  if {[string match *_memory_* $name]} { return memory }
  foreach key {_lane_trunk_ _lane_arm_ _riser_ _lane_drive _lane_branch} {
    if {[string first $key $name] >= 0} { return lane }
  }
  if {[string match clknet_* $name]} { return builder }
  return other
}
set ::classes {lane memory builder other}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [sta::get_port_pin [get_ports [$bterm getName]]] }
  }
  return ""
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getSigType] ne "CLOCK"} {
    set driver [driver_pin $net]
    if {$driver eq "" || ![sta::is_clock $driver]} { continue }
  }
  lappend clock_nets $net
}
if {![llength $clock_nets]} {
  error "clock_wire_report: no clock nets in $odb"
}

# Lane pin paths, from the lane pin back to the branch gate
proc lane_paths {} {
  set paths {}
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == jtx_lane" *] {get_full_name $cell}]]
  foreach clock {lclk dclk} {
    foreach lane $lanes {
      set load [get_pins $lane/$clock]
      set stages {}
      while {[llength $stages] < 24} {
        set net [get_nets -of_objects $load]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { break }
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        set stages [linsert $stages 0 [list $input $driver $load]]
        if {[string match *_lane_branch [get_full_name $cell]]} { break }
        set load $input
      }
      if {![string match *_lane_branch [get_full_name [get_cells -of_objects [lindex $stages 0 0]]]]} {
        error "clock_wire_report: $lane/$clock does not lead back to its branch gate"
      }
      lappend paths "$lane/$clock" $stages
    }
  }
  if {![llength $paths]} {
    error "clock_wire_report: no lane clock pins in $::odb"
  }
  return $paths
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Cell and net delay of each path, summed from the branch gate's input
proc path_delays {paths} {
  set result {}
  foreach {name stages} $paths {
    set cell 0.0
    set wire 0.0
    foreach stage $stages {
      lassign $stage input driver load
      set cell [expr {$cell + [arrival $driver] - [arrival $input]}]
      set last [expr {[arrival $load] - [arrival $driver]}]
      set wire [expr {$wire + $last}]
    }
    dict set result $name [list $cell $wire $last [llength $stages]]
  }
  return $result
}

# Total resistance (ohm) and capacitance (fF) of the named nets in a SPEF,
# coupling included. Escapes are dropped from names on both sides.
proc spef_totals {file names} {
  if {![file exists $file]} {
    error "clock_wire_report: no SPEF at $file"
  }
  set wanted {}
  foreach name $names { dict set wanted [string map {\\ {}} $name] 1 }
  set map {}
  set result {}
  set current ""
  set section ""
  set ohm 1.0
  set femtofarad 1.0
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      *R_UNIT {
        set ohm [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]]}]
      }
      *C_UNIT {
        set femtofarad [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3} [lindex $fields 2]]}]
      }
      *D_NET {
        set name [lindex $fields 1]
        if {[dict exists $map $name]} { set name [dict get $map $name] }
        set name [string map {\\ {}} $name]
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
        set section ""
        if {$current ne ""} { dict set result $current [list 0.0 [expr {[lindex $fields 2] * $femtofarad}]] }
      }
      *RES - *CAP - *CONN {
        set section [lindex $fields 0]
      }
      *END {
        set current ""
      }
      default {
        if {$current ne "" && $section eq "*RES" && [llength $fields] == 4} {
          lassign [dict get $result $current] resistance capacitance
          dict set result $current [list [expr {$resistance + [lindex $fields 3] * $ohm}] $capacitance]
        } elseif {$current eq "" && [string match {\*[0-9]*} [lindex $fields 0]] && [llength $fields] == 2} {
          dict set map [lindex $fields 0] [lindex $fields 1]
        }
      }
    }
  }
  close $stream
  if {![dict size $result]} {
    error "clock_wire_report: none of the [llength $names] clock nets is in $file"
  }
  return $result
}

# ------------------------------------------------------------------------------
# Extract step
# ------------------------------------------------------------------------------
# Routed length by layer (um) from the wire's path points
proc wire_layers {wire} {
  set lengths {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    lassign [list [$point getX] [$point getY]] x y
    while {[$walker getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      set next_x [$point getX]
      set next_y [$point getY]
      if {[[odb::dbWirePathShape_shape_get $shape] isSegment]} {
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        set length [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($::dbu)}]
        if {[dict exists $lengths $layer]} {
          set length [expr {[dict get $lengths $layer] + $length}]
        }
        dict set lengths $layer $length
      }
      lassign [list $next_x $next_y] x y
    }
  }
  return $lengths
}

if {$step eq "extract"} {
  file delete $measured
  set nets {}
  set unrouted {}
  foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    dict set nets [$net getName] [list [net_class [$net getName]] [wire_layers $wire]]
  }
  if {![dict size $nets]} {
    error "clock_wire_report: none of the [llength $clock_nets] clock nets in $odb has a routed wire"
  }

  if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    set spef $::env(REPORT_SPEF)
    if {![file exists $spef]} {
      error "clock_wire_report: no SPEF at $spef"
    }
  } else {
    set spef $::env(RESULTS_DIR)/clock_wire_[file rootname $odb].spef
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
  set totals [spef_totals $spef [dict keys $nets]]
  set missing {}
  foreach name [dict keys $nets] {
    if {![dict exists $totals [string map {\\ {}} $name]]} { lappend missing $name }
  }
  if {[llength $missing]} {
    error "clock_wire_report: [llength $missing] routed clock nets are not in $spef, first [lindex $missing 0]"
  }

  set paths [lane_paths]
  set stream [open $measured w]
  puts $stream [list set spef $spef]
  puts $stream [list set nets $nets]
  puts $stream [list set unrouted $unrouted]
  puts $stream [list set extracted $totals]
  puts $stream [list set extracted_delays [path_delays $paths]]
  close $stream
  utl::info FLW 980 [format "%d clock nets, %d routed, %d unrouted; extraction %s; %d lane pin paths; written to %s" \
    [llength $clock_nets] [dict size $nets] [llength $unrouted] $spef [expr {[llength $paths] / 2}] $measured]
  exit
}

# ------------------------------------------------------------------------------
# Estimate step
# ------------------------------------------------------------------------------
if {![file exists $measured]} {
  error "clock_wire_report: no extraction record at $measured, run the extract step first"
}
source $measured

# The extraction record must describe this database's clock nets
set names [lmap net $clock_nets {$net getName}]
foreach name [dict keys $nets] {
  if {$name ni $names} {
    error "clock_wire_report: $name of $measured is not a clock net of $odb"
  }
}

proc estimate {label} {
  set spef $::env(RESULTS_DIR)/clock_wire_[file rootname $::odb]_$label.spef
  file delete $spef
  estimate_parasitics -placement -spef_file $spef
  return [spef_totals $spef [dict keys $::nets]]
}

# Which nets take the clock wire RC
# The estimate gives the clock RC only to clock nets without register sinks
# and the signal RC to the rest, so each net's pricing and Steiner length are
# read from a trial with 1 fF/um on both and resistances 1,000 and
# 2,000 kohm/um, against which the pins' via resistance is negligible.
set_wire_rc -signal -resistance 1000 -capacitance 1
set_wire_rc -clock  -resistance 2000 -capacitance 1
set priced {}
dict for {name totals} [estimate pricing] {
  lassign $totals resistance length
  set kind [expr {$length <= 0.0 ? "none" : ($resistance / $length > 1500.0 ? "clock" : "signal")}]
  dict set priced $name [list $kind $length]
}

source $::env(LAYER_PARASITICS_FILE)
set corner [sta::cmd_scene]
set wire_rc [dict create \
  clock  [list [expr {[est::wire_clk_resistance $corner] * 1e-9}] [expr {[est::wire_clk_capacitance $corner] * 1e9}]] \
  signal [list [expr {[est::wire_signal_resistance $corner] * 1e-9}] [expr {[est::wire_signal_capacitance $corner] * 1e9}]] \
  none   {0.0 0.0}]

set paths [lane_paths]
set estimated [estimate flow]
set estimated_delays [path_delays $paths]

# Sums by class and pricing. The pins' share of the estimate's R (its via
# resistance) is what is left over the wire RC times the Steiner length.
proc class_sums {estimated} {
  set sums {}
  foreach class $::classes {
    dict set sums $class [dict create count 0 clock 0 signal 0 layers {} routed 0.0 \
      extracted_r 0.0 extracted_c 0.0 estimated_r 0.0 estimated_c 0.0 pin_r 0.0 \
      length 0.0 clock_length 0.0 clock_extracted_r 0.0 clock_extracted_c 0.0 clock_pin_r 0.0 \
      clock_estimated_r 0.0 clock_estimated_c 0.0]
  }
  dict for {name entry} $::nets {
    lassign $entry class layers
    set key [string map {\\ {}} $name]
    lassign [dict get $::extracted $key] extracted_r extracted_c
    lassign [dict get $estimated $key] estimated_r estimated_c
    lassign [dict get $::priced $key] kind length
    set pin_r [expr {$estimated_r - 1000.0 * [lindex [dict get $::wire_rc $kind] 0] * $length}]
    set sum [dict get $sums $class]
    dict incr sum count
    if {$kind ne "none"} { dict incr sum $kind }
    dict for {layer routed} $layers {
      dict set sum layers $layer [expr {[dict exists $sum layers $layer] ? [dict get $sum layers $layer] + $routed : $routed}]
      dict set sum routed [expr {[dict get $sum routed] + $routed}]
    }
    foreach field {extracted_r extracted_c estimated_r estimated_c pin_r length} {
      dict set sum $field [expr {[dict get $sum $field] + [set $field]}]
    }
    if {$kind eq "clock"} {
      foreach field {length extracted_r extracted_c estimated_r estimated_c pin_r} {
        dict set sum clock_$field [expr {[dict get $sum clock_$field] + [set $field]}]
      }
    }
    dict set sums $class $sum
  }
  return $sums
}

set sums [class_sums $estimated]
set lane_sum [dict get $sums lane]
if {[dict get $lane_sum count] == 0} {
  error "clock_wire_report: no routed lane trunk net in $odb"
}

# ------------------------------------------------------------------------------
# Report by class
# ------------------------------------------------------------------------------
puts "clock_wire_report: $odb, corner [lindex $::env(CORNERS) 0], extraction $spef"
puts [format "clock_wire_report: flow wire RC, clock %.4E kohm/um and %.4E fF/um, signal %.4E kohm/um and %.4E fF/um" \
  {*}[dict get $wire_rc clock] {*}[dict get $wire_rc signal]]
puts [format "clock_wire_report: %d clock nets, %d unrouted and left out" [llength $clock_nets] [llength $unrouted]]
puts ""
puts "Routed length by layer (um)"
set layers [lsort -unique [concat {*}[lmap class $::classes {dict keys [dict get $sums $class layers]}]]]
puts [format "  %-8s %5s %9s  %s" class nets total [join [lmap layer $layers {format %8s $layer}] " "]]
foreach class $::classes {
  set sum [dict get $sums $class]
  set cells [lmap layer $layers {format %8.1f [expr {[dict exists $sum layers $layer] ? [dict get $sum layers $layer] : 0.0}]}]
  puts [format "  %-8s %5d %9.1f  %s" $class [dict get $sum count] [dict get $sum routed] [join $cells " "]]
}

puts ""
puts "Extraction against the flow's estimate (R ohm, C fF; per um of routed length)"
puts [format "  %-8s %5s %5s | %8s %8s | %9s %8s %6s %6s | %9s %8s %8s %6s %6s | %6s %6s" \
  class clock signal routed steiner R_ext C_ext R/um C/um R_est "(pins)" C_est R/um C/um R_x/e C_x/e]
foreach class $::classes {
  set sum [dict get $sums $class]
  if {[dict get $sum count] == 0} { continue }
  dict with sum {
    puts [format "  %-8s %5d %5d | %8.1f %8.1f | %9.1f %8.2f %6.2f %6.4f | %9.1f %8.1f %8.2f %6.2f %6.4f | %6.2f %6.2f" \
      $class $clock $signal $routed $length \
      $extracted_r $extracted_c [expr {$extracted_r / $routed}] [expr {$extracted_c / $routed}] \
      $estimated_r $pin_r $estimated_c [expr {$estimated_r / $routed}] [expr {$estimated_c / $routed}] \
      [expr {$extracted_r / $estimated_r}] [expr {$extracted_c / $estimated_c}]]
  }
}

puts ""
puts "Trunk nets by routed length (um; R ohm, C fF)"
puts [format "  %-44s %7s %7s %-22s | %8s %7s | %8s %7s | %5s %5s" \
  net routed steiner layers R_ext C_ext R_est C_est R_x/e C_x/e]
set trunk {}
dict for {name entry} $nets {
  lassign $entry class layers
  if {$class ni {lane memory}} { continue }
  set routed [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  lappend trunk [list $name $routed $layers]
}
foreach item [lsort -real -decreasing -index 1 $trunk] {
  lassign $item name routed layers
  set key [string map {\\ {}} $name]
  lassign [dict get $extracted $key] extracted_r extracted_c
  lassign [dict get $estimated $key] estimated_r estimated_c
  set words [lmap layer [lsort [dict keys $layers]] {format "%s %.0f" $layer [dict get $layers $layer]}]
  puts [format "  %-44s %7.1f %7.1f %-22s | %8.1f %7.2f | %8.1f %7.2f | %5.2f %5.2f" \
    $name $routed [lindex [dict get $priced $key] 1] [join $words ", "] \
    $extracted_r $extracted_c $estimated_r $estimated_c \
    [expr {$extracted_r / $estimated_r}] [expr {$extracted_c / $estimated_c}]]
}

# ------------------------------------------------------------------------------
# Corrected clock wire RC
# ------------------------------------------------------------------------------
# The estimate prices its own Steiner length, so the corrected values are the
# extraction's totals, less the estimate's pin resistance, over that length.
# Only the nets that take the clock RC count.
proc corrected {sum} {
  dict with sum {
    if {$clock_length <= 0.0} { return {} }
    return [list [expr {($clock_extracted_r - $clock_pin_r) / 1000.0 / $clock_length}] \
                 [expr {$clock_extracted_c / $clock_length}]]
  }
}
foreach class $::classes {
  set values [corrected [dict get $sums $class]]
  if {![llength $values]} { continue }
  puts [format "clock_wire_report: %-8s nets on the clock RC (%d, Steiner %.1f um) match at %.4E kohm/um and %.4E fF/um" \
    $class [dict get $sums $class clock] [dict get $sums $class clock_length] {*}$values]
}
set values [corrected $lane_sum]
if {![llength $values]} {
  error "clock_wire_report: no lane trunk net takes the clock wire RC"
}
lassign $values resistance capacitance
puts [format "clock_wire_report: proposed set_wire_rc -clock -resistance %.5E -capacitance %.5E" $resistance $capacitance]

set_wire_rc -clock -resistance $resistance -capacitance $capacitance
set corrected_estimate [estimate corrected]
set corrected_delays [path_delays $paths]
set check [dict get [class_sums $corrected_estimate] lane]
puts [format "clock_wire_report: lane nets on the clock RC, corrected estimate: R %.1f ohm against %.1f extracted, C %.2f fF against %.2f" \
  [dict get $check clock_estimated_r] [dict get $check clock_extracted_r] \
  [dict get $check clock_estimated_c] [dict get $check clock_extracted_c]]

# ------------------------------------------------------------------------------
# Lane trunk stages
# ------------------------------------------------------------------------------
puts ""
puts "Lane pin paths from the branch gate (ps): cells, nets (the last, to the lane pin, apart) and total"
puts [format "  %-18s %3s | %6s %6s %6s %6s | %6s %6s %6s %6s | %6s %6s %6s %6s | %5s %5s" \
  path n cell_x net_x pin_x total_x cell_e net_e pin_e total_e cell_c net_c pin_c total_c e/x c/x]
set before {}
set after {}
foreach name [dict keys $extracted_delays] {
  set row {}
  set totals {}
  foreach source [list $extracted_delays $estimated_delays $corrected_delays] {
    lassign [dict get $source $name] cell wire last count
    lappend row $cell $wire $last [expr {$cell + $wire}]
    lappend totals [expr {$cell + $wire}]
  }
  lassign $totals total_x total_e total_c
  puts [format "  %-18s %3d | %6.1f %6.1f %6.1f %6.1f | %6.1f %6.1f %6.1f %6.1f | %6.1f %6.1f %6.1f %6.1f | %5.3f %5.3f" \
    $name $count {*}$row [expr {$total_e / $total_x}] [expr {$total_c / $total_x}]]
  lappend before [expr {$total_e - $total_x}]
  lappend after  [expr {$total_c - $total_x}]
}
puts [format "clock_wire_report: estimate less extraction over %d paths: flow RC %.1f to %.1f ps, corrected RC %.1f to %.1f ps" \
  [llength $before] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
exit
