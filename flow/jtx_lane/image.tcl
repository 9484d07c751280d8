# ============================================================================
# image.tcl
# Picture of the placed lane by unit group
# ============================================================================

# The picture needs the GUI, so a plain session reads the database and runs
# this file again inside gui::show. Highlight groups: 0 dclk units,
# 1 crossing, 2 lclk units, 3 phase FIFO and serializer registers.
if {![gui::enabled]} {
  read_db $::env(JTX_CHECK_DB)
  gui::show "source [file normalize [info script]]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set groups {
    {u_input/* u_scrambler/* u_data_injector/* u_regs/*}
    {u_crossing/*}
    {u_builder/* u_block_injector/* u_gearbox/*}
    {u_phase_fifo/*}
  }
  set color 0
  foreach patterns $groups {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $color
    }
    incr color
  }

  save_image -resolution $::env(JTX_IMAGE_RESOLUTION) $::env(JTX_IMAGE)
}
