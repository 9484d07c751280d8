# ============================================================================
# check.tcl
# Lane gate on constraints, supplies, macros and placement
# ============================================================================

# Runs in the flow's environment (make run). JTX_CHECK_DB names the database
# and JTX_CHECK_SDC the constraints; the last line says PASS or FAIL, and a
# missing last line counts as a failure.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(JTX_CHECK_DB)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the SDC names must exist.
utl::redirectStringBegin
read_sdc $::env(JTX_CHECK_SDC)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(349|35[0-9]|36[0-9]|45[0-9]|471)\]} $line]} {
    fail "constraint matches nothing: $line"
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Asynchronous inputs
# An input that a set_max_delay bounds needs no input delay, and the
# synchronizer stage behind it is timed by that bound alone. They are found
# in the constraints as the timer holds them.
set written [file join $::env(OBJECTS_DIR) check_written.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set async_ports {}
foreach line [split [string map {"\\\n" " "} [read $stream]] "\n"] {
  if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend async_ports {*}$names
  }
}
close $stream
set async_endpoints {}
if {[llength $async_ports] > 0} {
  foreach pin [get_fanout -from [get_ports $async_ports] -endpoints_only] {
    dict set async_endpoints [get_full_name $pin] 1
  }
}
puts "Asynchronous inputs: $async_ports"

# Unconstrained endpoints, unclocked registers, ports without a delay, loops
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
puts $setup_log
set kind ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[string match "*missing set_input_delay" $kind] && $name in $async_ports} continue
  if {[string match "*missing set_input_delay" $kind] &&
      [llength [get_fanout -from [get_ports $name] -endpoints_only]] == 0} {
    puts "Input $name drives no endpoint yet"
    continue
  }
  if {[string match "*unconstrained endpoint*" $kind] && [dict exists $async_endpoints $name]} continue
  fail "check_setup, $kind: $name"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are not on a supply net"
}

# Before legalization the cells are off their rows, so only the grid itself
# is checked then.
set grid_args {}
if {![env_var_equals JTX_CHECK_LEGAL 1]} {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros: [llength $macros]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every cell is placed and centred inside the core, from global placement
# on. The global placer may leave an edge cell overhanging the core until
# legalization, so only its centre is held to it.
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    if {$unplaced <= 10} { puts "Unplaced cell [$inst getName]" }
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
    if {$outside <= 10} { puts "Cell [$inst getName] lies outside the core" }
  }
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}
if {$outside > 0} {
  fail "$outside cells lie outside the core"
}

# Legal rows and overlaps, once detailed placement has run
if {[env_var_equals JTX_CHECK_LEGAL 1]} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "LANE CHECK FAIL ([llength $failures] findings)"
} else {
  puts "LANE CHECK PASS"
}
