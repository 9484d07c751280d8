# ==============================================================================
# config.mk
# ORFS settings for the deodar_jtx top level
# ==============================================================================

# PROJECT_ROOT and LANE_ABSTRACT_DIR are passed in by flow/deodar_jtx.mk
TOP_FLOW_DIR                    =  $(PROJECT_ROOT)/flow/deodar_jtx

export DESIGN_NAME              =  deodar_jtx
export DESIGN_NICKNAME          =  deodar_jtx
export PLATFORM                 =  asap7

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND       =  slang
export VERILOG_FILES            ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                                   $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE                 ?= $(PROJECT_ROOT)/constraints/deodar_jtx_flow.sdc

# The flow copies the SDC into its results, so the SDC finds its neighbours here
export JTX_CONSTRAINTS_DIR      =  $(PROJECT_ROOT)/constraints

# The lanes are hardened: their RTL stays out of synthesis and the abstract of
# the placed lane stands in. The sample memories have a typical view only.
MEMORY_LEF                      =  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MEMORY_LIB                      =  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS          =  $(MEMORY_LEF) $(LANE_ABSTRACT_DIR)/jtx_lane.lef
export ADDITIONAL_LIBS          =  $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib

# The lane's layout is merged from its routed GDS (LANE_GDS, passed in by
# flow/deodar_jtx.mk). The sample memories have no layout in the kit.
export ADDITIONAL_GDS           =  $(LANE_GDS)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Synthesis maps at the slow corner. OpenROAD loads both corners, so that
# repair sees hold at the fast corner.
export CORNER                   =  WC
export CORNERS                  =  slow fast
export SLOW_LIB_FILES           =  $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib
export FAST_LIB_FILES           =  $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_fast.lib
export ASAP7_USE_VT             =  RVT LVT

# Clock wires at the RC fitted to the routed trunk (flow/deodar_jtx/layer_rc.tcl)
export LAYER_PARASITICS_FILE    =  $(PROJECT_ROOT)/flow/deodar_jtx/layer_rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Hierarchical, so that cells keep their unit's name in paths and reports
export ABC_AREA                 =  0
export SYNTH_HIERARCHICAL       =  1
export SYNTH_MINIMUM_KEEP_SIZE  =  0
export ABC_CLOCK_PERIOD_IN_PS   =  895.1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die follows the lane's outline in its LEF (floorplan_size.tcl). Width:
# eight lanes with seven channels of 10.8 um, a 2.16 um halo and a 1.08 um
# core margin at each end. Height, south to north: the margin, 3.78 um
# (14 rows) of port buffers, the halo, the lane, a 15.93 um band (59 rows),
# the 42.0 um memories with their halo rounded up to whole rows (44.28 um),
# and the margin, which also holds the north pins. The lane of 58.59 x
# 117.18 um gives a die of 550.80 x 185.49 um (2.97 to 1). The memory row
# then has eight pairs of 16.72 + 10.0 + 16.72 um, 47.79 um apart, and a
# central gap of 170.70 um for the crossbar and the APB.
#
# Every macro keeps a 2.16 um halo (eight rows), which covers the memories'
# 2 um keep-out.
export PRE_FLOORPLAN_TCL        =  $(TOP_FLOW_DIR)/floorplan_size.tcl
export TOP_CORE_MARGIN          =  1.08
export TOP_LANE_CHANNEL         =  10.8
export TOP_STRIP_HEIGHT         =  3.78
export TOP_BAND_HEIGHT          =  15.93
export MACRO_PLACEMENT_TCL      =  $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X        =  2.16
export MACRO_ROWS_HALO_Y        =  2.16
export PDN_TCL                  =  $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL             =  $(TOP_FLOW_DIR)/post_pdn.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Flops become scan flops once the netlist is in the database, and the top's
# four chains (scan_in and scan_out bits 32 to 35) are stitched by location
# after global placement. The divider is clocked from the lclk port, which
# the test mux never reaches, so it stays a plain flop like the first stages.
export SCAN_FIRST_BIT           =  32
export SCAN_EXCLUDE             =  *sync_stage1* u_clock_reset/divider$$_*
export POST_FLOORPLAN_TCL       =  $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL    =  $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL     =  $(TOP_FLOW_DIR)/io_placement.tcl
export PLACE_PINS_ARGS          =  -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY            =  0.55
export POST_RESIZE_TCL          =  $(TOP_FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL     =  $(PROJECT_ROOT)/flow/common/port_buffers_bare.tcl
export PORT_BUFFER_CELL         =  BUFx4_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL    =  $(PROJECT_ROOT)/flow/common/global_connect.tcl
export TNS_END_PERCENT          =  100
export SKIP_REPORT_METRICS      =  1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The roots (lclk mux, divider, dclk buffer and mux) stand under the lclk
# pin and are left to the scripts, as are the lane and memory trunks. lclk
# and dclk are split at their root muxes by AND gates into branches: the
# lanes, the free registers, the clock gates and the memories. The builder
# makes the register and gate trees. After the tree, each branch is delayed
# ahead of its gate: lclk to its target at the lane pins (300 ps, or later
# where the tree cannot be earlier), dclk to 120 ps after it, and the top's
# registers and memories to the lane flops, that is the lane pins plus the
# lane view's own clock tree. Then the top's lclk crossing flops get taps
# and the divider's data loads a hold chain. After the repair, a trial
# global route gives each branch's difference to the placement estimate,
# the chains are set again with it, and hold is repaired once more.
export PRE_CTS_TCL              =  $(TOP_FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS                 =  -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                   -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export TOP_CTS_BRANCH_GATE      =  AND2x6_ASAP7_75t_L
export TOP_CTS_TRUNK_CELL       =  BUFx16f_ASAP7_75t_L
export TOP_CTS_LANE_DRIVER      =  BUFx24_ASAP7_75t_L
# Rows of the lane trunks' levels above the lane row, root first: 1.62 um
# (6 rows) between levels, with dclk 0.81 um above lclk at each level
export TOP_CTS_LCLK_TRUNK_ROWS  =  5.40 3.78 2.16
export TOP_CTS_DCLK_TRUNK_ROWS  =  6.21 4.59 2.97
export TOP_CTS_MEMORY_DRIVER    =  BUFx12f_ASAP7_75t_L
export TOP_CTS_MEMORY_RISE      =  10.74
export TOP_CTS_MEMORY_DROP      =  1.89
export TOP_CTS_RISER_SPACING    =  70
export TOP_CTS_ISOLATION_CELL   =  BUFx3_ASAP7_75t_R
export TOP_CTS_DIVIDER_CELL     =  DFFHQNx3_ASAP7_75t_L
export TOP_CTS_DIVIDER_INVERTER =  INVx3_ASAP7_75t_L
export TOP_CTS_DELAY_CELL       =  BUFx4_ASAP7_75t_R
export TOP_CTS_DELAY_STEP       =  34
export TOP_CTS_TRIM_CELLS       =  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                                   BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export TOP_CTS_TAP_CELL         =  BUFx4_ASAP7_75t_R
export TOP_CTS_LCLK_ARRIVAL     =  300
export TOP_CTS_PORT_BUFFER      =  BUFx12f_ASAP7_75t_R
export TOP_CTS_SINK_DISTANCE    =  60

# The offset is balanced at the specification's 120 ps. The lanes' routed
# trunk arms move it after the tree step by 25 ps or more either way: run
# T10, balanced for 120 ps, read 86.6 to 99.9 ps in sign-off's extraction,
# and run T12, balanced for 140 ps, read 143.6 to 172.2 ps in flat timing,
# the far lanes 20 ps later than the near ones. A margin on the mean serves
# neither, so the target stays at 120 ps.
export TOP_CTS_DCLK_OFFSET      =  120

# Each lane's offset is trimmed on the routed top to within this much of the
# target (flow/deodar_jtx/lane_trim.tcl)
export TOP_TRIM_TOLERANCE       =  5

# Least routed delay of one trim buffer. The trim sizes its buffers on the
# placement estimate, and once routed they came out 7 to 14 ps slower than
# sized (run T19: 10.7 to 22.8 ps asked, 18.1 to 34.6 ps found; run T40:
# 5.0 to 6.8 ps asked, 16.7 to 19.9 ps found, which took lanes 4 to 6 from
# 5.0 to 6.8 ps under the target to 10.1 to 13.1 ps over it). A lane less
# than half of this from the target is left as it is, since any buffer would
# leave it further off.
export TOP_TRIM_MIN_STEP        =  16.7

# Margins of the ECO's repair on the routed top (flow/deodar_jtx/top_eco.tcl),
# which reads the flow's own extraction. In run T15 that extraction read the
# macro write data's hold as sign-off did (-2.9 ps at FF) and the scan
# inputs' 10.8 ps kinder (the two-corner session's reference register, which
# the flow's constraints allow for with 25 ps), so hold keeps the
# specification's 8 ps again. Slew has not been compared there.
export TOP_ECO_HOLD_MARGIN      =  8
export TOP_ECO_SLEW_MARGIN      =  10

# Output slew of a clock gate, in ps at the slow corner, above which the ECO
# moves the gate up its family. The gates of run T54 drove their branches at
# 33 to 44 ps, and the one that drove a 10.4 fF net at 163 ps put its
# registers 65 ps behind the others'.
export TOP_ECO_GATE_SLEW        =  80

# Port budgets follow the built tree, so the SDC is read again after the tree
# and timing is repaired there. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING   =  1
export POST_CTS_TCL             =  $(TOP_FLOW_DIR)/cts_post.tcl
export JTX_FLOW_SDC             =  $(SDC_FILE)
export SETUP_SLACK_MARGIN       =  0

# Hold and slew margins for the distance between the flow's parasitics and
# sign-off's extraction. In run T10 the lanes' input words read up to 5.5 ps
# worse in flat timing than through the lane's view, and 21 macro write
# data pins missed hold at FF by up to 9.3 ps in sign-off (run T10). Crossbar
# outputs over the capacitance limit and slew misses at SS appeared only on
# sign-off's extraction (run T11). With a hold margin of 16 ps and a slew
# margin of 15%, run T15 left 3 write data pins of macro 11 at -2.9 ps at FF
# (read met after the global route's repair, and -2.9 ps in the flow's own
# final extraction as in sign-off), and 9 pins over the 0.32 ns slew limit
# at SS in sign-off, worst 0.3506 ns, 10% over. The margins now cover those
# distances, 19 ps of hold and a slew 29% over the flow's repair target.
export HOLD_SLACK_MARGIN        =  26
export SLEW_MARGIN              =  30
export CAP_MARGIN               =  10
export TOP_MAX_WIRE_LENGTH      =  180

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER        =  M2
export MAX_ROUTING_LAYER        =  M7

# Clock nets on M5 to M7, set again before each global route. In run T9 the
# lane trunk's root net took 73 of its 164 guides on M2 and M3, and 110 ps
# over a 139 um arm.
export TOP_SIGNAL_LAYERS        =  $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS         =  M5-$(MAX_ROUTING_LAYER)
export PRE_GLOBAL_ROUTE_TCL     =  $(TOP_FLOW_DIR)/grt_layers.tcl

# The router holds the lane trunks to M5 to M7 only when it weighs a wire's
# resistance. Without it, run T52 routed the west dclk arm on M2 and M3
# (140 ps against 82 ps for the lclk arm) and left lanes 0 to 3 at 168 to
# 173 ps of offset after sizing; with it the trunks stay on M5 to M7 and the
# eight offsets came within 2 ps of each other on the same tree.
export ENABLE_RESISTANCE_AWARE  =  1

# Slew repaired again on the final guides. Then, in a session of its own
# (flow/deodar_jtx/grt_offsets.tcl), each lane's offset is set on the global
# route by the sizes of its drivers, to within this much of the target,
# which leaves 3 ps of the trim tolerance for the distance to the
# extraction. No size may raise the slew at a lane pin by more than the
# rise limit over the planted BUFx24's, which keeps the lane's own tree as
# its views were written.
export POST_GLOBAL_ROUTE_TCL      =  $(TOP_FLOW_DIR)/grt_post.tcl
export TOP_GRT_OFFSET_TOLERANCE   =  2
export TOP_GRT_OFFSET_ROUNDS      =  5
export TOP_CTS_LANE_DRIVER_CELLS  =  BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                                     BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx24_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
                                     BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
export TOP_LANE_PIN_SLEW_RISE     =  15
