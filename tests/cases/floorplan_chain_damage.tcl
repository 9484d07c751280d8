# ============================================================================
# floorplan_chain_damage.tcl
# Lane database with one scan chain cut
# ============================================================================

# One SI pin in the middle of chain 0 is tied back to scan_en as before
# stitching. A database without chains is stitched first by the flow's own
# scan steps.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si == "NULL" || [$si getNet] == "NULL"} { continue }
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] != "NULL"} { set stitched 1 }
  }
}
if {!$stitched} {
  source $::env(DAMAGE_ROOT)/flow/common/scan_swap.tcl
  source $::env(DAMAGE_ROOT)/flow/common/scan_stitch.tcl
}
set net [[$block findBTerm {scan_in[0]}] getNet]
set flops 0
while {$flops < 100} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI"} {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
      incr flops
      break
    }
    if {[regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { set next [$output getNet] }
      }
    }
  }
  set net $next
}
set si [$flop findITerm SI]
$si disconnect
$si connect $enable_net
puts "damaged: [$flop getName] cut from chain 0"

write_db $::env(DAMAGE_OUTPUT)
