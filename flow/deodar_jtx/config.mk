# ==============================================================================
# config.mk
# ORFS settings for the deodar_jtx top level
# ==============================================================================

# PROJECT_ROOT and LANE_ABSTRACT_DIR are passed in by flow/deodar_jtx.mk
TOP_FLOW_DIR            = $(PROJECT_ROOT)/flow/deodar_jtx

export DESIGN_NAME      = deodar_jtx
export DESIGN_NICKNAME  = deodar_jtx
export PLATFORM         = asap7

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/deodar_jtx_flow.sdc

# The lanes are hardened: their RTL stays out of synthesis and the abstract of
# the placed lane stands in. The sample memories have a typical view only.
MEMORY_LEF              = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MEMORY_LIB              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS  = $(MEMORY_LEF) $(LANE_ABSTRACT_DIR)/jtx_lane.lef
export ADDITIONAL_LIBS  = $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Synthesis maps at the slow corner; OpenROAD loads both, so that repair sees
# hold at the fast corner.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(LANE_ABSTRACT_DIR)/jtx_lane_fast.lib
export ASAP7_USE_VT     = RVT LVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export ABC_AREA         = 0
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Width. Eight lanes of 49.41 um with seven channels of 10.8 um make a row of
# 470.9 um. About 9.5 um at each end leaves the memory row room for eight pairs
# of 16.72 + 10.0 + 16.72 um and a central gap of about 125 um for the
# crossbar and the APB, so the die is 490 um wide.
#
# Height, south to north: 1.08 um pin margin, 4.05 um (15 rows) of port
# buffers, 1.08 um halo, the 98.82 um lane, a 15.9 um band, the 42.0 um
# memories and 3.36 um up to the north pins, 166.32 um in all (2.95 to 1).
#
# The lane's outline comes from its LEF; macro_place.tcl stops with the size
# that a changed lane needs.
export DIE_AREA         = 0 0 490.0 166.32
export CORE_AREA        = 1.08 1.08 488.92 165.24
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(TOP_FLOW_DIR)/post_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/io_placement.tcl
export PLACE_PINS_ARGS  = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY    = 0.55
export TNS_END_PERCENT  = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
