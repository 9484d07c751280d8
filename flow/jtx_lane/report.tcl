# ============================================================================
# report.tcl
# Lane placement figures and worst paths
# ============================================================================

# Runs in the flow's environment (make run) on JTX_CHECK_DB, timed with the
# functional SDC and placement parasitics. Clocks are ideal unless
# JTX_TREE_BUILT is 1, which propagates them and adds hold at both corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(JTX_CHECK_DB)
set tree_built [env_var_equals JTX_TREE_BUILT 1]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(JTX_CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(JTX_REPORT) w]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set registers 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set registers [llength [all_registers -cells]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

puts $report [format "die_um          %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core_area_um2   %.1f" $core_area]
puts $report [format "cells           %d" $cells]
puts $report [format "registers       %d" $registers]
puts $report [format "taps            %d" $taps]
puts $report [format "cell_area_um2   %.1f" $area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
puts $report [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Slack per clock, slow corner
# ----------------------------------------------------------------------------

# Worst slack over all paths of the group, and over register-to-register
# paths alone, which leave out the port budgets. Clock-gate enables form
# their own group, and crossing bounds are in the path delay group. A group
# name is passed as a one-element list, since OpenSTA splits "path delay".
proc group_slack {group delay corner args} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
    -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set worst ""
  set tns 0.0
  set violations 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violations
    }
  }
  return [list $worst $tns $violations]
}

puts $report ""
puts $report [format "%-12s %10s %10s %10s %14s %10s" group wns_ps tns_ps violations reg_wns_ps reg_viol]
foreach group {lclk dclk txclk {gated clock} {path delay}} {
  lassign [group_slack $group max slow] wns tns violations
  lassign [group_slack $group max slow -from [all_registers] -to [all_registers]] reg_wns reg_tns reg_violations
  puts $report [format "%-12s %10s %10.1f %10d %14s %10d" [string map {" " _} $group] \
    [expr {$wns eq "" ? "none" : [format %.1f $wns]}] $tns $violations \
    [expr {$reg_wns eq "" ? "none" : [format %.1f $reg_wns]}] $reg_violations]
}

# Hold, once the tree is built
if {$tree_built} {
  puts $report ""
  puts $report [format "%-12s %-8s %10s %10s %10s" group corner hold_wns_ps hold_tns_ps violations]
  foreach corner {slow fast} {
    foreach group {lclk dclk txclk} {
      lassign [group_slack $group min $corner] wns tns violations
      puts $report [format "%-12s %-8s %10s %10.1f %10d" $group $corner \
        [expr {$wns eq "" ? "none" : [format %.1f $wns]}] $tns $violations]
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

utl::redirectFileBegin $::env(JTX_PATHS)
foreach group {lclk dclk txclk} {
  report_checks -path_delay max -path_group $group -corner slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay max -path_group $group -corner slow -group_path_count 5 \
    -from [all_registers] -to [all_registers] -fields {fanout capacitance slew} -digits 1
}
foreach group {{gated clock} {path delay}} {
  report_checks -path_delay max -path_group [list $group] -corner slow -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1
}
utl::redirectFileEnd
