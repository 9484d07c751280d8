# ==============================================================================
# cell_classes.tcl
# Logic, hold and SLVT cell counts of a block
# ==============================================================================

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Hold cells are the repair's hold buffers (hold<N>), every delay cell (HB*
# in ASAP7, which has no DLY cell) and the top's divider_delay_<N> chain,
# which the flow adds for the divider's hold. Physical cells (fill, decap,
# well taps), macros and hardened blocks are no logic cells.
proc is_hold_cell {instance master_name} {
  set leaf [lindex [split [$instance getName] /] end]
  return [expr {[regexp {^hold\d+$} $leaf] || [regexp {^divider_delay_\d+$} $leaf] || [string match HB* $master_name]}]
}

proc cell_figures {block} {
  set figures [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 slvt 0 blocks {} masters {}]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend figures blocks $instance
      continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER"} { continue }
    if {![string match CORE* [$master getType]]} {
      error "[$instance getName] is a $name of type [$master getType], neither logic nor physical cell"
    }
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match *_SL $name]} { dict incr figures slvt }
    if {[is_hold_cell $instance $name]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      dict set figures masters $name [expr {[dict exists $figures masters $name] ? [dict get $figures masters $name] + 1 : 1}]
    }
  }
  if {[dict get $figures cells] == 0} { error "[$block getName] has no logic cells" }
  return $figures
}

