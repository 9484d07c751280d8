# ==============================================================================
# pdn.tcl
# Power grid of deodar_jtx
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------------------
# Lane band blockage
# ------------------------------------------------------------------------------
# The lanes' LEF leaves M6 open in their north third for the crossbar wires, so
# the top's M6 straps would run there too. An M6 blockage over each lane keeps
# them out while the grid is built; post_pdn.tcl removes it again.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "jtx_lane"} { continue }
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps in the top's own rows, M7 over the whole die
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# pdngen's default M6-M7 via arrays put cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Sample memories
# ------------------------------------------------------------------------------
# The M5 straps cross the memories' M4 supply pins
define_pdn_grid -name {memory} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid {memory} -layers {M4 M5}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The M7 straps land on the lanes' M6 supply pins. The top's grid keeps
# 2.16 um from a lane's west, south and east edges and 1.89 um from its north
# edge. The first row above a lane stands on the rail 2.16 um above that edge,
# and with a 2.16 um halo the M5 straps ended on that rail, which then had
# vias only in the channels (25 against 307), so the lclk lane drivers on it
# read 9.88% of VSS drop in sign-off (run T34). One row less gives that rail
# its 307 vias. With 2.025 um the M5 straps ended on the edge of the M6 strap
# below the rail, and 49 of their crossings got no via (PDN-0110, run T38).
define_pdn_grid -name {lane} -voltage_domains {CORE} -macro -cells {jtx_lane} \
  -halo {2.16 2.16 2.16 1.89}
add_pdn_connect -grid {lane} -layers {M6 M7} -cut_pitch {0.34 0.08}
