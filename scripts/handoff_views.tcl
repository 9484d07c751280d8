# ==============================================================================
# handoff_views.tcl
# Hand-off views of one level in openroad
# ==============================================================================

# One task a session, named by HANDOFF_TASK. The last line is the verdict.

proc say {text} {
  puts "handoff_views: $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {path} {
  if {![file readable $path]} {
    error "$path does not exist"
  }
  return $path
}

# A command whose every warning or error fails the session, because a
# constraint that matches nothing or a net that the SPEF does not know
# would leave the view quietly wrong
proc strictly {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set problems [regexp -all -line -inline {^(?:\[(?:WARNING|ERROR)|Warning|Error).*$} $output]
  if {$failed} {
    lappend problems $message
  }
  if {[llength $problems]} {
    error "$label: [llength $problems] messages, first '[lindex $problems 0]'"
  }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# The SPEF names its own hierarchy divider
proc read_parasitics {spef} {
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[regexp {^\*D_NET} $line]} break
  }
  close $handle
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  strictly "read_spef $spef" [list read_spef $spef]
  sta::set_path_divider /
}

proc load_level {} {
  set odb     [input_file [setting HANDOFF_ODB]]
  set spef    [input_file [setting HANDOFF_SPEF]]
  set corner  [setting HANDOFF_CORNER]
  set mode    [setting HANDOFF_MODE]
  if {$corner ni {slow typical fast}} {
    error "HANDOFF_CORNER is '$corner', must be slow, typical or fast"
  }
  if {$mode ni {func shift}} {
    error "HANDOFF_MODE is '$mode', must be func or shift"
  }

  # One corner only: with several loaded, write_timing_model gives every
  # view the slow clock-to-output.
  set list_file [input_file [setting HANDOFF_LIB_LIST]]
  set handle [open $list_file]
  set libraries [split [string trim [read $handle]] "\n"]
  close $handle
  if {[info exists ::env(HANDOFF_EXTRA_LIBS)]} {
    lappend libraries {*}$::env(HANDOFF_EXTRA_LIBS)
  }
  if {![llength $libraries]} {
    error "$list_file lists no Liberty file"
  }
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty [input_file $library]
  }
  say "corner $corner, mode $mode, [llength $libraries] Liberty files"
  if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "the Liberty time unit is [sta::unit_scale_abbrev_suffix time], not ps"
  }

  read_db $odb
  say "database $odb"
  read_parasitics $spef
  say "parasitics $spef"

  # The SDC reads the corner's figures from SIGNOFF_ROLE, and its port
  # budgets count from the built tree
  set ::SIGNOFF_ROLE $corner
  set ::env(SIGNOFF_ROLE) $corner
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  return $spef
}

proc read_constraints {} {
  foreach sdc [setting HANDOFF_SDC] {
    strictly "read_sdc $sdc" [list read_sdc [input_file $sdc]]
    say "constraints $sdc"
  }
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Tasks
# ------------------------------------------------------------------------------

proc task_netlist {} {
  read_db [input_file [setting HANDOFF_ODB]]
  set plain [setting HANDOFF_OUTPUT]
  set supplied [setting HANDOFF_OUTPUT_PG]

  # Physical-only cells (taps, fillers, decaps) have supply pins alone. They
  # stay in the netlist with supplies, for LVS, and leave the other.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $plain
  write_verilog -include_pwr_gnd $supplied
  say "[llength $physical] physical-only masters left out of $plain"
  return [list $plain $supplied]
}

proc task_lef {} {
  read_db [input_file [setting HANDOFF_ODB]]
  set output [setting HANDOFF_OUTPUT]
  write_abstract_lef -bloat_occupied_layers $output
  return [list $output]
}

proc task_constraints {} {
  load_level
  read_constraints
  set output [setting HANDOFF_OUTPUT]
  write_sdc -no_timestamp $output
  return [list $output]
}

proc task_liberty {} {
  set spef [load_level]

  # write_timing_model folds the clock port's driving cell into every arc,
  # so the SDC is read with set_driving_cell switched off.
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  set failed [catch {read_constraints} message]
  rename set_driving_cell {}
  rename set_driving_cell_ignored set_driving_cell
  if {$failed} {
    error $message
  }

  # The SDC's set_load came after the parasitics, and is timed only once
  # they are read again
  read_parasitics $spef

  # Source latency belongs to the integrator's tree, not to the view
  set_clock_latency -source 0 [all_clocks]
  set output [setting HANDOFF_OUTPUT]
  write_timing_model -library_name [setting HANDOFF_LIBRARY] -cell_name [setting HANDOFF_CELL] $output
  return [list $output]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

set task ""
if {[catch {
  set task [setting HANDOFF_TASK]
  if {$task ni {netlist lef constraints liberty}} {
    error "HANDOFF_TASK is '$task', must be netlist, lef, constraints or liberty"
  }
  set outputs [task_$task]
  foreach output $outputs {
    if {![file exists $output] || [file size $output] == 0} {
      error "$output was not written"
    }
  }
} message]} {
  puts "handoff_views: FAIL $message"
  puts "HANDOFF_VIEWS FAIL $task"
  exit 1
}
puts "HANDOFF_VIEWS PASS $task [join $outputs { }]"
