# ============================================================================
# eco_edits.tcl
# Top-level edits of the routed-database ECO
# ============================================================================

# Clock port buffer
# lclk met the root mux and the divider with no buffer. The buffer delays
# every lclk and dclk sink alike, about 20 ps at the slow corner.
set eco_clock_ports {lclk}
set eco_clock_cell  BUFx12f_ASAP7_75t_R

# Test clock at the lanes
# Each lane's tclk pin joins the net of its lclk pin, as the patch in eco/
# does in the RTL. In shift the lane then sees one test clock latency at its
# tclk, lclk and dclk pins, as its own constraints assume.
set eco_rewire {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend eco_rewire u_lane$lane/tclk u_lane$lane/lclk
}

# dclk pin offset
# dclk reached the lane pins 86.6 to 99.9 ps after lclk at SS in the sign-off
# extraction of run T10, against 120 +/- 15 ps. A later dclk would cost hold
# on the lanes' input words at FF, so lclk is made earlier: the shared start
# of the lanes' lclk branch, every lane's drive buffer and the trunk buffer
# of lanes 4 and 5 become SLVT. In sta on the same extraction the offsets
# become 113.1 to 120.2 ps.
set eco_swaps {
  clock_delay_lclk_lane_07706 BUFx6f_ASAP7_75t_SL
  lclk_lane_branch            AND2x6_ASAP7_75t_SL
  lclk_lane_trunk_1           BUFx16f_ASAP7_75t_SL
  lclk_lane_trunk_12          BUFx16f_ASAP7_75t_SL
  lclk_lane_drive7681         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7682         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7683         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7684         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7685         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7686         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7687         BUFx24_ASAP7_75t_SL
  lclk_lane_drive7688         BUFx24_ASAP7_75t_SL
}

# Clock sink far from its leaf
# The lane 7 request flop sat 163 um from its leaf buffer, which gave 223.9 ps
# of clock slew at TT (limit 60) and 107.9 ps of dclk skew. It moves beside
# the leaf, and slew repair buffers its longer output net.
set eco_sink_moves {{u_lane_bus/cfg_req\[7\]$_SDFF_PN0_}}

# Hold at the macro write data and the lanes' input words
# The held low word reached 21 wd_in pins 9.3 ps short of hold at FF, where
# the macros' typical-only view is derated by 10%. The lanes' input words
# read 5.5 ps worse in flat timing than through the lane's view (in_data[26]
# of lane 4, -1.8 ps against -7.3 ps at FF), and have over 1.3 ns of setup
# slack at SS.
set eco_hold_pins {
  */u_macro/wd_in*  5.0 2 BUFx2_ASAP7_75t_R
  u_lane*/in_data* 12.0 2 BUFx2_ASAP7_75t_R
}

# SYSREF in shift
# In shift sysref is timed on tclk from the mean register arrival, and its
# sample flop sits on the lclk tree, which is late there: hold -58.2 ps at
# SS, -34.4 ps at FF. Five buffers add about 140 ps at SS against 202.9 ps
# of functional setup slack. The trigger sample flop missed shift hold at FF
# by 9.3 ps after that ECO (run T11), and gets two.
set eco_sink_delays {
  {u_align/sysref_sample$_DFF_P_/D}  5 BUFx2_ASAP7_75t_R
  {u_align/trigger_sample$_DFF_P_/D} 2 BUFx2_ASAP7_75t_R
}
