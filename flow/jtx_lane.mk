# ============================================================================
# jtx_lane.mk
# Lane partition flow targets
# ============================================================================

JTX_LANE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
JTX_LANE_WORK    := $(JTX_LANE_ROOT)/build/flow/jtx_lane
JTX_LANE_CONFIG  := $(JTX_LANE_ROOT)/flow/jtx_lane/config.mk
JTX_LANE_RESULTS := $(JTX_LANE_WORK)/results/asap7/jtx_lane/base
JTX_LANE_LOGS    := $(JTX_LANE_WORK)/logs/asap7/jtx_lane/base
JTX_LANE_REPORTS := $(JTX_LANE_WORK)/reports/asap7/jtx_lane/base

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS outright, so
# the full list is passed on the command line.
JTX_LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

JTX_LANE_CORES ?= 6

JTX_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(JTX_LANE_CONFIG) \
                WORK_HOME=$(JTX_LANE_WORK) \
                NUM_CORES=$(JTX_LANE_CORES) \
                DONT_USE_CELLS="$(JTX_LANE_DONT_USE)"

JTX_LANE_OPENROAD = openroad -no_init -no_splash -threads 6 -exit

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

.PHONY: jtx_lane-synth jtx_lane-floorplan jtx_lane-global-place jtx_lane-place \
        jtx_lane-cts jtx_lane-route jtx_lane-final

jtx_lane-synth:
	$(JTX_LANE_ORFS) synth

jtx_lane-floorplan:
	$(JTX_LANE_ORFS) floorplan

jtx_lane-global-place:
	$(JTX_LANE_ORFS) $(JTX_LANE_RESULTS)/3_3_place_gp.odb

jtx_lane-place:
	$(JTX_LANE_ORFS) place

jtx_lane-cts:
	$(JTX_LANE_ORFS) cts

jtx_lane-route:
	$(JTX_LANE_ORFS) route

# The routed and filled database gets patches at the wire ends that the GDS
# writer would shorten (flow/common/wire_ends.py) before the final report and
# the GDS, once for each new 6_1_fill.odb.
jtx_lane-final:
	$(JTX_LANE_ORFS) $(JTX_LANE_RESULTS)/6_1_fill.odb $(JTX_LANE_RESULTS)/6_1_fill.sdc
	$(call wire_end_patches,$(JTX_LANE_RESULTS),$(JTX_LANE_LOGS))
	$(JTX_LANE_ORFS) finish

# $(1) results, $(2) logs
define wire_end_patches
	@if [ ! -e $(1)/wire_ends.done ] || [ $(1)/6_1_fill.odb -nt $(1)/wire_ends.done ]; then \
	  WIRE_ENDS_INPUT=$(1)/6_1_fill.odb WIRE_ENDS_OUTPUT=$(1)/6_1_fill.odb \
	    openroad -python -no_splash $(JTX_LANE_ROOT)/flow/common/wire_ends.py > $(2)/wire_ends.log 2>&1 || \
	    { cat $(2)/wire_ends.log; echo "wire ends: failed, see $(2)/wire_ends.log"; exit 1; }; \
	  tail -n 1 $(2)/wire_ends.log; \
	  touch $(1)/wire_ends.done; \
	fi
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Scripts run in the flow's environment through ORFS's run target, whose pipe
# hides the exit status, so each script ends on a verdict line that is read
# back from its log. A log without that line fails too.
JTX_LANE_RUN = $(JTX_LANE_ORFS) run JTX_CONSTRAINTS_DIR=$(JTX_LANE_ROOT)/constraints

JTX_LANE_GP_DB    := $(JTX_LANE_RESULTS)/3_3_place_gp.odb
JTX_LANE_PLACE_DB := $(JTX_LANE_RESULTS)/3_place.odb

.PHONY: jtx_lane-check jtx_lane-early jtx_lane-report jtx_lane-ci

# Constraints of the functional and the flow SDC, supplies, macros and
# placement of the globally placed lane. Both lists can be overridden to run
# the check on another database or SDC. The shift SDC is left to the early
# sign-off run: with scan_en held at 1, OpenSTA passes no edge through the
# clock gates and reports every gated flop's SI as unconstrained.
JTX_LANE_CHECK_DB   ?= $(JTX_LANE_GP_DB)
JTX_LANE_CHECK_SDCS ?= $(JTX_LANE_ROOT)/constraints/jtx_lane_func.sdc $(JTX_LANE_ROOT)/constraints/jtx_lane_flow.sdc

jtx_lane-check: jtx_lane-global-place
	@for sdc in $(JTX_LANE_CHECK_SDCS); do \
	  stem=check_$$(basename $$sdc .sdc); \
	  $(JTX_LANE_RUN) RUN_SCRIPT=$(JTX_LANE_ROOT)/flow/jtx_lane/check.tcl RUN_LOG_NAME_STEM=$$stem \
	    JTX_CHECK_DB=$(JTX_LANE_CHECK_DB) JTX_CHECK_SDC=$$sdc > /dev/null; \
	  grep "^FAIL" $(JTX_LANE_LOGS)/$$stem.log; \
	  tail -n 1 $(JTX_LANE_LOGS)/$$stem.log | grep -q "^LANE CHECK PASS" || \
	    { echo "jtx_lane-check: $$sdc failed, see $(JTX_LANE_LOGS)/$$stem.log"; exit 1; }; \
	done
	$(JTX_LANE_ROOT)/flow/jtx_lane/scan_logs.sh $(JTX_LANE_LOGS)
	@echo "jtx_lane-check: PASS"

# Sign-off's constraint and tap checks in both modes
jtx_lane-early: jtx_lane-global-place
	cd $(JTX_LANE_ROOT) && signoff run signoff/jtx_lane.toml --early $(JTX_LANE_GP_DB) --out $(JTX_LANE_ROOT)/build/signoff/early_jtx_lane

# Figures and worst paths of the detailed placement, slow corner
jtx_lane-report: jtx_lane-place
	$(JTX_LANE_RUN) RUN_SCRIPT=$(JTX_LANE_ROOT)/flow/jtx_lane/report.tcl RUN_LOG_NAME_STEM=report \
	  JTX_CHECK_DB=$(JTX_LANE_PLACE_DB) JTX_CHECK_SDC=$(JTX_LANE_ROOT)/constraints/jtx_lane_func.sdc \
	  JTX_REPORT=$(JTX_LANE_REPORTS)/lane_place.rpt JTX_PATHS=$(JTX_LANE_REPORTS)/lane_paths.rpt > /dev/null
	@cat $(JTX_LANE_REPORTS)/lane_place.rpt

jtx_lane-ci: jtx_lane-check jtx_lane-early

.PHONY: jtx_lane-clean
jtx_lane-clean:
	rm -rf $(JTX_LANE_WORK)/results $(JTX_LANE_WORK)/logs $(JTX_LANE_WORK)/reports $(JTX_LANE_WORK)/objects

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

JTX_LANE_IMAGE := $(JTX_LANE_WORK)/jtx_lane_placed.png

.PHONY: jtx_lane-image
jtx_lane-image: jtx_lane-place
	cd $(JTX_LANE_WORK) && JTX_CHECK_DB=$(JTX_LANE_PLACE_DB) JTX_IMAGE=$(JTX_LANE_IMAGE) \
	  JTX_IMAGE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
	  $(JTX_LANE_OPENROAD) $(JTX_LANE_ROOT)/flow/jtx_lane/image.tcl

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

# Setup, hold and slew of the routed lane on the flow's placement estimate
# and on its own extraction, one mode and corner a session, with sign-off's
# constraints, to set beside sign-off's figures on the same database
.PHONY: jtx_lane-correlate
jtx_lane-correlate:
	@for mode in func shift; do for corner in slow fast; do \
	  $(JTX_LANE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(JTX_LANE_ROOT)/scripts/correlate.tcl \
	    RUN_LOG_NAME_STEM=correlate_$${mode}_$$corner CORRELATE_ODB=$(JTX_LANE_RESULTS)/6_final.odb \
	    CORRELATE_SPEF=$(JTX_LANE_RESULTS)/6_final.spef \
	    CORRELATE_SDC=$(JTX_LANE_ROOT)/constraints/jtx_lane_$$mode.sdc > /dev/null; \
	  grep -q "^CORRELATE DONE" $(JTX_LANE_LOGS)/correlate_$${mode}_$$corner.log || \
	    { echo "jtx_lane-correlate: $$mode $$corner did not finish, see $(JTX_LANE_LOGS)/correlate_$${mode}_$$corner.log"; exit 1; }; \
	  echo "$$mode $$corner"; grep -A1 "^CORRELATE\|^worst slack\|max slew\|Violations" $(JTX_LANE_LOGS)/correlate_$${mode}_$$corner.log | grep -v "^--"; \
	done; done
