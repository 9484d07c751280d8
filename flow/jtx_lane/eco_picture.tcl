# ============================================================================
# eco_picture.tcl
# Picture of the ECO'd lane with the new cells marked
# ============================================================================

# Highlight groups: 0 the copied gates (eco_*), 1 the new registers. The
# routing is hidden so that the cells show.
if {![gui::enabled]} {
  read_db $::env(JTX_CHECK_DB)
  gui::show "source [file normalize [info script]]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  select -type Inst -name eco_* -highlight 0
  foreach pattern {u_regs/local_invert* u_regs/line_invert* u_phase_fifo/u_invert_sync/*} {
    select -type Inst -name $pattern -highlight 1
  }

  save_image -resolution $::env(JTX_IMAGE_RESOLUTION) $::env(JTX_IMAGE)
}
