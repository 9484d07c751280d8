# ==============================================================================
# lane_abstract.tcl
# Abstract LEF or one-corner Liberty of the placed lane
# ==============================================================================

# Run under the lane's ORFS settings ('make run') with CORNERS naming one corner
# for a Liberty view, so that no other corner's tables are in the session.
set view     $::env(ABSTRACT_VIEW)
set odb_file $::env(ABSTRACT_ODB)
set output   $::env(ABSTRACT_OUTPUT)

# ------------------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------------------
if {$view == "lib"} {
  if {[llength $::env(CORNERS)] != 1} {
    error "lane_abstract: give exactly one corner for a Liberty view, not '$::env(CORNERS)'"
  }
  set view_corner $::env(CORNERS)
  set view_mode func
  if {[info exists ::env(ABSTRACT_MODE)] && $::env(ABSTRACT_MODE) ne ""} {
    set view_mode $::env(ABSTRACT_MODE)
  }
  if {$view_mode ni {func shift}} {
    error "lane_abstract: ABSTRACT_MODE must be func or shift, not '$view_mode'"
  }

  # The kit's clock gate carries the condition (ENA) + (!ENA * SE) on its
  # clock arcs, and OpenSTA then passes no edge through a gate whose SE is
  # held at 1, so the shift view would lose every arc behind a gate (54 of
  # 357 at SS on L17, ser_data among them). The shift view reads copies of
  # the Liberty files without that condition.
  if {$view_mode eq "shift"} {
    set copies [file join [file dirname $output] liberty_without_gate_condition]
    file mkdir $copies
    set key "[string toupper $view_corner]_LIB_FILES"
    set files {}
    foreach file $::env($key) {
      set stream [open $file rb]
      set data [read $stream]
      close $stream
      if {[string match *.gz $file]} { set data [zlib gunzip $data] }
      set pattern {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$}
      if {![regsub -all -line $pattern $data {} data]} {
        lappend files $file
        continue
      }
      set copy [file join $copies [regsub {\.gz$} [file tail $file] {}]]
      set stream [open $copy wb]
      puts -nonewline $stream $data
      close $stream
      lappend files $copy
    }
    set ::env($key) $files
  }

  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file

  # write_timing_model folds the clock port's driving cell into every arc, so
  # the SDC is read with set_driving_cell switched off.
  #
  # One view a mode. The functional view holds test_mode and scan_en at 0,
  # so that ser_data is related to txclk alone and the tclk pin has no arc;
  # the top times both of its modes with it. The shift view holds them at 1
  # and times every pin on the test clocks, as the lane's shift constraints do.
  set ::SIGNOFF_ROLE $view_corner
  #
  # The lane's own constraints also cut setup at its scan ports, which the
  # tester holds outside shift. A view keeps both checks there (the
  # constraints read lane_view), so that the top's bound on its scan inputs
  # reaches a check in the lane: with hold checks alone run T12 found its 32
  # lane scan inputs untimed in func.
  set ::lane_view 1
  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  read_sdc $::env(ABSTRACT_SDC)
  rename set_driving_cell {}
  rename set_driving_cell_ignored set_driving_cell

  # The shift constraints put one clock on three pins, which would relate
  # every arc to all three. The view gives each pin a test clock of its own,
  # with the same arrivals.
  if {$view_mode eq "shift"} {
    foreach {name pin} {tclk tclk tclk_lclk_pin lclk tclk_dclk dclk} {
      create_clock -name $name -period 10000.0 -waveform {0 5000.0} [get_ports $pin]
    }
  }

  # Routed lane: extracted wires. A lane with a clock tree (routed, or at
  # the tree for an early top) puts its tree in every arc. Placed lane (CI):
  # estimated wires and ideal clocks.
  if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != ""} {
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) != ""} {
      source $::env(LAYER_PARASITICS_FILE)
    } else {
      source $::env(PLATFORM_DIR)/setRC.tcl
    }
    estimate_parasitics -placement
  }
  if {$::env(ABSTRACT_CLOCKS) == "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$::env(ABSTRACT_CLOCKS) != "ideal"} {
    error "lane_abstract: ABSTRACT_CLOCKS must be propagated or ideal, not '$::env(ABSTRACT_CLOCKS)'"
  }

  # Source latency belongs to the top's tree, not to the view
  set_clock_latency -source 0 [all_clocks]
  if {$view_mode eq "func"} {
    set library_name jtx_lane_$view_corner
  } else {
    set library_name jtx_lane_${view_mode}_$view_corner
  }
  write_timing_model -library_name $library_name -cell_name jtx_lane $output
  exit
}

# ------------------------------------------------------------------------------
# LEF view
# ------------------------------------------------------------------------------
if {$view != "lef"} {
  error "lane_abstract: ABSTRACT_VIEW must be lef or lib, not '$view'"
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]

# North band: the top routes M6 over the lane's north third
set band_bottom [expr {[$die yMin] + 2 * [$die dy] / 3}]

# The lane must not reach into the band on M6 (supply wires and pins)
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] == "M6" && [$box yMax] > $band_bottom} {
        error "lane_abstract: M6 supply wire of [$net getName] at y [ord::dbu_to_microns [$box yMax]] um enters the north band"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] == "M6" && [$box yMax] > $band_bottom} {
        error "lane_abstract: M6 pin of [$bterm getName] enters the north band"
      }
    }
  }
}

set full_lef $output.full
write_abstract_lef -bloat_occupied_layers $full_lef

# Cut the M6 obstruction back to the south two thirds
set band_bottom_um [format %.3f [ord::dbu_to_microns $band_bottom]]
set input [open $full_lef r]
set lines [split [read $input] "\n"]
close $input
set result {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend result $line
    continue
  }
  if {$in_obs && $layer == "M6" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
    if {$y1 < $band_bottom_um} {
      lappend result "${lead}$x1 $y1 $x2 [expr {min($y2, $band_bottom_um)}] ;"
    }
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  lappend result $line
}
set out [open $output w]
puts -nonewline $out [join $result "\n"]
close $out
file delete $full_lef
puts "lane_abstract: M6 open above $band_bottom_um um in $output"
