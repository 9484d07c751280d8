# ============================================================================
# cts_gates.tcl
# Entry clock gates sized up before the tree
# ============================================================================

# The entry gates head the deepest branches of the lclk and dclk trees, and
# the builder pads every register branch to match them. An ICGx1 needs a
# buffer level of its own below it, so each gate is sized to the four-fold
# SLVT cell, which takes 3 ps more setup on its enable and saves about 45 ps
# of insertion on both trees.
set gate_master [[ord::get_db] findMaster $::env(LANE_CTS_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 931 "Clock gate cell $::env(LANE_CTS_GATE_CELL) is not in the libraries."
}

set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
utl::info FLW 932 "Clock gates sized to $::env(LANE_CTS_GATE_CELL): $resized"
