# ============================================================================
# port_buffers.tcl
# Port buffers joined to the placement bands
# ============================================================================

# The global placer keeps cells of no band out of every band, which would pull
# the port buffers away from their pins into a channel. Each buffer joins the
# band of the cells behind it, and stays out of the flow's buffer removal
# until the bands are released (release_bands.tcl).
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before $inst 1 }

# The flow sets the don't-use list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

proc band_of {net side} {
  foreach iterm [$net getITerms] {
    if {$side eq "load" && ![$iterm isInputSignal]} continue
    if {$side eq "driver" && ![$iterm isOutputSignal]} continue
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} { return $group }
  }
  return NULL
}

set joined 0
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} continue
  incr added
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set group [band_of $net [expr {[$iterm isOutputSignal] ? "load" : "driver"}]]
  }
  $inst setDoNotTouch 1
  if {$group ne "NULL"} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 941 "Port buffers: $added added, $joined joined to a band."
