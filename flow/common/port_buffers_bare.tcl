# ============================================================================
# port_buffers_bare.tcl
# Buffers at ports that still meet logic
# ============================================================================

# buffer_ports runs before the scan chains are stitched and before repair,
# so scan_out ports stitched to a flop's QN, and inputs whose buffer repair
# removed, can reach logic with no buffer (run L13: in_valid with 66 AND3
# loads, scan_out[0] to [2]). Each such port gets a buffer beside its pin
# ahead of detailed placement. The port's net keeps the port's name, so that
# netlists of the two levels join by name. Clock ports are left to the tree.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  error "port_buffers_bare: no master $::env(PORT_BUFFER_CELL)"
}

proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} { lappend clock_nets [$bterm getNet] }
  }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added {}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} continue
  if {[lsearch -exact $clock_nets $net] >= 0} continue
  if {[llength [$net getBTerms]] != 1} continue

  set bare 0
  foreach iterm [$net getITerms] {
    if {![buffer_like [$iterm getInst]]} { set bare 1 }
  }
  if {!$bare} continue

  # Inner net takes every pin but the port; the buffer joins the two
  set port [$bterm getName]
  set name "port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]"
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # At the pin, inside the core, for detailed placement to legalize
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $port
}

if {[llength $added] > 0} {
  global_connect
}
utl::info FLW 943 "Bare ports buffered: [llength $added] ([join $added {, }])"
