# ============================================================================
# config.mk
# ORFS settings for the jtx_lane partition
# ============================================================================

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW    := $(PROJECT_ROOT)/flow/jtx_lane
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = jtx_lane
export DESIGN_NICKNAME = jtx_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))

export VERILOG_FILES       = $(PROJECT_ROOT)/rtl/common/jtx_clock_gate.sv \
                             $(PROJECT_ROOT)/rtl/common/jtx_clock_mux.sv \
                             $(PROJECT_ROOT)/rtl/common/jtx_sync.sv \
                             $(LANE_RTL)
export SYNTH_HDL_FRONTEND  = slang

export JTX_CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE            = $(JTX_CONSTRAINTS_DIR)/jtx_lane_flow.sdc
export JTX_FLOW_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first gives the flops and clock buffers; SLVT is left to the mapper and
# the repair steps and is counted after placement.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so it goes to DONT_USE_CELLS on make's command
# line, where the platform can't overwrite it (flow/jtx_lane.mk).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 895.1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core from the area of the scan netlist, grown by the repair steps, at 56%
# utilization
export LANE_UTILIZATION_PCT  = 56
export LANE_REPAIR_GROWTH    = 1.24
export LANE_CORE_MARGIN      = 1.08
export LANE_DIE_WIDTH        = 58.59
export LANE_DIE_HEIGHT       = 117.18

export SCAN_SWAP_TCL         = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_STITCH_TCL       = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_FLOORPLAN_TCL     = $(LANE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(LANE_FLOW)/floorplan.tcl
export PDN_TCL               = $(LANE_FLOW)/pdn.tcl

# The lane's taps are of the top's own flavour, so that a well check on the
# merged top knows one tap master at both levels.
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_R
export LANE_CURRENT_DENSITY  = 3.0
export LANE_BAND_DROP_MV     = 4.0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(LANE_FLOW)/pins.tcl
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(LANE_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/release_bands.tcl

# Buffers that timing-driven placement keeps would join no band and crowd the
# channels, so its repair stays virtual. The resize step repairs for real.
export GPL_KEEP_OVERFLOW     = 0

# Setup repair before legalization, so that placement is judged on
# repaired logic. The margin in ps is half of the skew limit of a domain.
export POST_RESIZE_TCL         = $(LANE_FLOW)/place_repair.tcl
export LANE_PLACE_SETUP_MARGIN = 40
export PRE_DETAIL_PLACE_TCL    = $(COMMON_FLOW)/port_buffers_bare.tcl
export PORT_BUFFER_CELL        = BUFx4_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL   = $(COMMON_FLOW)/global_connect.tcl
export PLACE_DENSITY           ?= 0.65

# Detailed routing of run L10 stalled on M3 shorts and M2 end-of-line
# spacing where repair and tree buffers had filled the injectors' rows to 80
# to 97%. A site of padding on each side keeps room for pin access.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired there (flow/common/post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1

# Setup is repaired on estimates that read kinder than the extraction: run
# L17's worst functional path at SS read +116.9 ps on the placement
# estimate, -5.0 ps on the flow's extraction of the routed lane and -1.3 ps
# in sign-off, so the repairs keep a margin.
export SETUP_SLACK_MARGIN     = 20

# Hold and slew margins cover the distance between the flow's parasitics
# and sign-off's extraction. Run L13 left hold at +10 ps by the flow's
# figures and +3.0 ps at sign-off, and flat timing reads hold inside a lane
# 4 to 6 ps worse than the lane's own view, so the flow repairs hold to
# 16 ps. One net at 0.3253 ns of slew at SS by sign-off (limit 0.32) had
# passed the flow's repair, which therefore keeps 15% of slew in reserve.
export HOLD_SLACK_MARGIN      = 16
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# The stock tree put lclk at 604.6 ps at the slowest flop (limit 595). The
# entry clock gates are sized up and the tree uses SLVT buffers; afterwards
# the lclk flops of the crossing pairs get taps of their own, then the common
# post-tree repair runs.
export PRE_CTS_TCL            = $(LANE_FLOW)/cts_gates.tcl
export LANE_CTS_GATE_CELL     = ICGx4_ASAP7_75t_SL
export CTS_BUF_LIST           = BUFx24_ASAP7_75t_SL
export POST_CTS_TCL           = $(LANE_FLOW)/cts_crossing_taps.tcl
export JTX_LANE_POST_CTS_TCL  = $(COMMON_FLOW)/post_cts.tcl
export LANE_CTS_TAP_CELL      = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree's double-spacing rule kept the router dropping it one net per
# round (GRT-0273) without converging, so it is taken off the clock nets.
export PRE_GLOBAL_ROUTE_TCL   = $(LANE_FLOW)/route_clock_rules.tcl
