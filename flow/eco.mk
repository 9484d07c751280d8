# ============================================================================
# eco.mk
# ECO stage on the routed databases
# ============================================================================

ECO_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK        ?= $(ECO_ROOT)/build/eco_work
ECO_VARIANT     ?= eco
ECO_SLEW_MARGIN ?= 15
ECO_CAP_MARGIN  ?= 10
ECO_PORT_BUFFER ?= BUFx4_ASAP7_75t_L

# Kit views for flavour swaps into a flavour that a level never loaded
ECO_FINISH_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Recipe
# ----------------------------------------------------------------------------

# $(1) flow command of the level, $(2) routed results, $(3) sign-off
# parasitics folder, $(4) ECO results, $(5) ECO logs, $(6) wires to take
# out before routing (all, or near for the changed cells' neighbourhood),
# $(7) the level's own edits, if any, $(8) settings for the final report
# and GDS, such as the flavours that the swaps brought in. The ECO script runs
# through ORFS's run target, whose pipe hides the exit status, so its verdict
# line is read back from the log. Its routed database gets the port net
# names and the level's flavour swaps (eco_finish.tcl) and patches at the
# wire ends that the GDS writer would shorten (wire_ends.py), and then takes
# the place of 6_1_fill.odb for the flow's own final report and GDS steps.
define eco_stage
	rm -f $(5)/eco.log
	$(1) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_DB=$(2)/6_final.odb ECO_SOURCE_SDC=$(2)/6_final.sdc \
	  ECO_SPEF=$(2)/6_final.spef ECO_SPEF_DIR=$(3) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_PORT_BUFFER_CELL=$(ECO_PORT_BUFFER) ECO_REROUTE=$(6) ECO_EDITS=$(7) > /dev/null
	@grep "^ECO \(FAIL\|port buffer\|before\|after\)" $(5)/eco.log || true
	@grep -q "^ECO PASS" $(5)/eco.log || { echo "ECO failed, see $(5)/eco.log"; exit 1; }
	$(if $(filter all,$(6)),$(call eco_flow_route,$(1),$(2),$(4)))
	cp $(2)/6_final.sdc $(4)/6_1_fill.sdc
	ECO_FINISH_INPUT=$(4)/6_1_fill.odb ECO_FINISH_OUTPUT=$(4)/6_1_fill.odb ECO_EDITS=$(7) \
	  ECO_FINISH_LEFS="$(ECO_FINISH_LEFS)" \
	  openroad -no_init -no_splash -threads 1 -exit $(ECO_ROOT)/flow/common/eco_finish.tcl > $(5)/eco_finish.log 2>&1
	@grep "^ECO FINISH" $(5)/eco_finish.log
	@grep -q "^ECO FINISH PASS" $(5)/eco_finish.log || { echo "ECO finish failed, see $(5)/eco_finish.log"; exit 1; }
	WIRE_ENDS_INPUT=$(4)/6_1_fill.odb WIRE_ENDS_OUTPUT=$(4)/6_1_fill.odb \
	  openroad -python -no_splash $(ECO_ROOT)/flow/common/wire_ends.py > $(5)/wire_ends.log 2>&1
	@tail -n 1 $(5)/wire_ends.log
	$(1) $(8) do-6_report
	cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
	$(1) $(8) do-gds
endef

# With every wire taken out, the ECO's placed database goes through the
# flow's own global and detailed route and fill, without the global route's
# repair, so that no cell moves or changes beyond the ECO's.
define eco_flow_route
	cp $(3)/eco_placed.odb $(3)/4_cts.odb
	cp $(2)/6_final.sdc $(3)/4_cts.sdc
	$(1) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill
endef
# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

JTX_LANE_ECO_SPEF_DIR ?= $(ECO_ROOT)/build/signoff/parasitics_jtx_lane/parasitics
JTX_LANE_ECO_RESULTS  := $(ECO_WORK)/results/asap7/jtx_lane/$(ECO_VARIANT)
JTX_LANE_ECO_LOGS     := $(ECO_WORK)/logs/asap7/jtx_lane/$(ECO_VARIANT)
JTX_LANE_ECO_CORES    ?= 6

JTX_LANE_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(JTX_LANE_CONFIG) \
                    WORK_HOME=$(ECO_WORK) \
                    FLOW_VARIANT=$(ECO_VARIANT) \
                    NUM_CORES=$(JTX_LANE_ECO_CORES) \
                    DONT_USE_CELLS="$(JTX_LANE_DONT_USE)"

.PHONY: jtx_lane-eco
jtx_lane-eco: $(JTX_LANE_RESULTS)/6_final.odb
	$(call eco_stage,$(JTX_LANE_ECO_FLOW),$(JTX_LANE_RESULTS),$(JTX_LANE_ECO_SPEF_DIR),$(JTX_LANE_ECO_RESULTS),$(JTX_LANE_ECO_LOGS),all,$(ECO_ROOT)/flow/jtx_lane/eco_edits.tcl)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

DEODAR_JTX_ECO_SPEF_DIR ?= $(ECO_ROOT)/build/signoff/parasitics_deodar_jtx/parasitics
DEODAR_JTX_ECO_RESULTS  := $(ECO_WORK)/results/asap7/deodar_jtx/$(ECO_VARIANT)
DEODAR_JTX_ECO_LOGS     := $(ECO_WORK)/logs/asap7/deodar_jtx/$(ECO_VARIANT)
DEODAR_JTX_ECO_CORES    ?= $(TOP_NUM_CORES)

DEODAR_JTX_ECO_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(ECO_ROOT)/flow/deodar_jtx/config.mk \
                      PROJECT_ROOT=$(ECO_ROOT) \
                      LANE_ABSTRACT_DIR=$(LANE_ABSTRACT_DIR) LANE_GDS=$(LANE_MERGE_GDS) \
                      WORK_HOME=$(ECO_WORK) \
                      FLOW_VARIANT=$(ECO_VARIANT) \
                      NUM_CORES=$(DEODAR_JTX_ECO_CORES) \
                      DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: deodar_jtx-eco
deodar_jtx-eco: $(TOP_RESULTS)/6_final.odb $(LANE_MERGE_GDS)
	$(call eco_stage,$(DEODAR_JTX_ECO_FLOW),$(TOP_RESULTS),$(DEODAR_JTX_ECO_SPEF_DIR),$(DEODAR_JTX_ECO_RESULTS),$(DEODAR_JTX_ECO_LOGS),near,$(ECO_ROOT)/flow/deodar_jtx/eco_edits.tcl,ASAP7_USE_VT="RVT LVT SLVT")
