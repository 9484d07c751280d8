# ==============================================================================
# cts_sinks.tcl
# Registers far from their clock leaf moved beside it
# ==============================================================================

# The tree builder can leave a register far from the leaf buffer that drives
# it: run T10 had u_lane_bus/cfg_req[7] 180 um from its leaf, with 261 ps of
# clock slew and 111.9 ps of dclk skew. Every register more than the set
# distance from its leaf driver moves beside that driver, and the next
# legalization finds it a site. Its data wires grow instead, which the
# repair after the tree sees.
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(TOP_CTS_SINK_DISTANCE)]
set moved {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$leaf getMaster] getName]]} continue

  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $limit} continue
  $inst setLocation $leaf_x $leaf_y
  lappend moved [format "%s (%.1f um)" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]]
}
utl::info FLW 961 "Registers moved to their clock leaf: [llength $moved] [join $moved {, }]"
