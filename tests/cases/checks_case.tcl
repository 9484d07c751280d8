# ============================================================================
# checks_case.tcl
# Small lane and top databases that the project checks reject
# ============================================================================

# CASE_LEVEL is lane or top, CASE_DIR the output folder and CASE_LIBS the
# slow Liberty files. The lane comes first, since the top reads its abstract
# (CASE_LANE_LEF). The top's constraints need the memory Liberty
# (CASE_MEMORY_LIB).
set platform $::env(PLATFORM_DIR)
set output   $::env(CASE_DIR)
set cases    [file dirname [file normalize [info script]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach library $::env(CASE_LIBS) {
  read_liberty $library
}

# Cells at one point, then legalized around it
proc place_cells {block x y} {
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { continue }
    $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $instance setPlacementStatus PLACED
  }
  detailed_placement
}

if {$::env(CASE_LEVEL) eq "lane"} {
  # Lane far below its utilization, with hold and SLVT cells over their shares
  read_verilog $cases/checks_lane.v
  link_design jtx_lane
  initialize_floorplan -die_area {0 0 10.8 21.6} -core_area {1.08 1.08 9.72 20.52} -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  place_cells [ord::get_db_block] 5.4 10.8
} else {
  # Top with a 20 um channel between lanes 3 and 4, and lane 7 out of the row
  read_lef $::env(CASE_LANE_LEF)
  read_liberty $::env(CASE_MEMORY_LIB)
  read_verilog $cases/checks_top.v
  link_design deodar_jtx
  initialize_floorplan -die_area {0 0 200 60} -core_area {2 2 198 58} -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {5.0 + $lane * 18.8 + ($lane >= 4 ? 12.0 : 0.0)}]
    set y [expr {$lane == 7 ? 7.16 : 5.0}]
    set instance [$block findInst u_lane$lane]
    $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $instance setPlacementStatus FIRM
  }
  place_pins -hor_layers M4 -ver_layers M5
  place_cells $block 100.0 45.0
}

# The netlist and SPEF follow the database, as in the flow's last step
write_db $output/6_final.odb
write_verilog $output/6_final.v
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $output/6_final.spef
if {$::env(CASE_LEVEL) eq "lane"} {
  write_abstract_lef $output/jtx_lane.lef
} else {
  # Functional constraints with their reference pins, in ns, as a sign-off
  # run of the top writes them
  set ::clock_tree_built 1
  read_sdc [file join $cases .. .. constraints deodar_jtx_func.sdc]
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $output/effective_func.sdc
}
