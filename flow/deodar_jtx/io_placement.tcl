# ==============================================================================
# io_placement.tcl
# Pin regions of deodar_jtx, taken from the placed lanes
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# ser_dataN and txclkN sit under lane N, txrst_n under the middle channel
set lane_span [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "jtx_lane"} { continue }
  regexp {(\d+)$} [$inst getName] -> n
  set box [$inst getBBox]
  dict set lane_span $n [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
if {[dict size $lane_span] != 8} {
  error "io_placement: found [dict size $lane_span] placed lanes, expected 8"
}

set south_ports {}
for {set n 0} {$n < 8} {incr n} {
  lassign [dict get $lane_span $n] xmin xmax
  set ports [concat [get_ports ser_data${n}*] [get_ports txclk$n]]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $xmin $xmax]
  lappend south_ports {*}$ports
}
set middle_xmin [lindex [dict get $lane_span 3] 1]
set middle_xmax [lindex [dict get $lane_span 4] 0]
set_io_pin_constraint -pin_names [get_ports txrst_n] \
  -region [format "bottom:%.3f-%.3f" $middle_xmin $middle_xmax]
lappend south_ports [get_ports txrst_n]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
# APB, clocks, resets, SYSREF, trigger and scan enter over the crossbar gap
set north_half_width 60.0
set centre [expr {[ord::dbu_to_microns [$die xCenter]]}]
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_ports $port] < 0 && [get_full_name $port] ne "lclk"} { lappend north_ports $port }
}

# lclk enters over the middle of the lanes' clock pins, where the lane
# trunks have their root, so that the drop from the clock roots under the
# pin is straight
set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "jtx_lane"} { continue }
  set box [[$inst findITerm lclk] getBBox]
  lappend pin_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lclk_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set_io_pin_constraint -pin_names [get_ports lclk] \
  -region [format "top:%.3f-%.3f" [expr {$lclk_x - 1.0}] [expr {$lclk_x + 1.0}]]
set_io_pin_constraint -pin_names $north_ports \
  -region [format "top:%.3f-%.3f" [expr {$centre - $north_half_width}] [expr {$centre + $north_half_width}]]
