# ============================================================================
# eco_edits.tcl
# Lane edits of the routed-database ECO
# ============================================================================

# Hold margin
# Hold inside a lane reads 4 to 6 ps worse in flat timing across the
# hierarchy than in the lane's own view, and run L13 left +0.6 ps at FF in
# shift. Paths under 8 ps at either corner get hold buffers.
set eco_hold_margin 8.0

# Serializer output hold in shift
# The flow's constraints leave ser_data untimed in shift, and after the ECO's
# new routes sign-off found output hold at FF from -0.5 ps to +2 ps on the
# 32 bits (run L15). Each bit's output buffer and register take the RVT
# flavour, which is slower and of the same size, so no wire moves. Setup at
# SS on these ports had 323.7 ps to spare.
set eco_swaps {}
foreach bterm [$block getBTerms] {
  if {![string match ser_data* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    lappend eco_swaps [$buffer getName] BUFx2_ASAP7_75t_R

    # The register sits behind the output buffer and one inverter
    set stage $buffer
    for {set depth 0} {$depth < 2} {incr depth} {
      set input [$stage findITerm A]
      if {$input eq "NULL"} break
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal]} { set stage [$source getInst] }
      }
      if {[[$stage getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
        lappend eco_swaps [$stage getName] SDFHx1_ASAP7_75t_R
        break
      }
    }
  }
}
