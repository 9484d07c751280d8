# ==============================================================================
# deodar_jtx.mk
# Top-level flow and lane abstract targets
# ==============================================================================

DEODAR_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME         ?= /opt/orfs/flow
OPENROAD          ?= openroad
TOP_NUM_CORES     ?= 4

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------
# Views of the lane: LEF with the M6 north band open, and one Liberty file per
# corner, each written in a session that has only that corner loaded, from the
# lane's functional SDC. The hand-off views come from the routed lane with its
# extracted parasitics and propagated clocks. CI has no routed lane and builds
# the top's netlist and floorplan on views of the placed lane
# (LANE_VIEW_STAGE=place), in folders of their own.
LANE_VIEW_STAGE   ?= final
LANE_CONFIG       ?= $(DEODAR_ROOT)/flow/jtx_lane/config.mk
LANE_RESULTS      ?= $(DEODAR_ROOT)/build/flow/jtx_lane/results/asap7/jtx_lane/base
ifeq ($(LANE_VIEW_STAGE),place)
LANE_PLACED_ODB   ?= $(LANE_RESULTS)/3_place.odb
LANE_VIEW_SPEF    ?=
LANE_VIEW_CLOCKS  ?= ideal
LANE_ABSTRACT_DIR ?= $(DEODAR_ROOT)/build/flow/lane_abstract_place
else ifeq ($(LANE_VIEW_STAGE),cts)
LANE_PLACED_ODB   ?= $(LANE_RESULTS)/4_cts.odb
LANE_VIEW_SPEF    ?=
LANE_VIEW_CLOCKS  ?= propagated
LANE_ABSTRACT_DIR ?= $(DEODAR_ROOT)/build/flow/lane_abstract_cts
else
LANE_PLACED_ODB   ?= $(LANE_RESULTS)/6_final.odb
LANE_VIEW_SPEF    ?= $(LANE_RESULTS)/6_final.spef
LANE_VIEW_CLOCKS  ?= propagated
LANE_ABSTRACT_DIR ?= $(DEODAR_ROOT)/build/flow/lane_abstract
endif
LANE_VIEW_SDC     ?= $(DEODAR_ROOT)/constraints/jtx_lane_func.sdc
LANE_ABSTRACT      = $(LANE_ABSTRACT_DIR)/jtx_lane.lef \
                     $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib \
                     $(LANE_ABSTRACT_DIR)/jtx_lane_fast.lib \
                     $(LANE_ABSTRACT_DIR)/jtx_lane_typical.lib

LANE_SHIFT_SDC    ?= $(DEODAR_ROOT)/constraints/jtx_lane_shift.sdc
LANE_SHIFT_VIEWS   = $(LANE_ABSTRACT_DIR)/jtx_lane_shift_slow.lib \
                     $(LANE_ABSTRACT_DIR)/jtx_lane_shift_fast.lib \
                     $(LANE_ABSTRACT_DIR)/jtx_lane_shift_typical.lib

# $(1) view, $(2) corners loaded, $(3) log name, $(4) mode and $(5) its SDC.
# The lane's settings name no typical corner, so its libraries are given
# here for the typical view.
lane_abstract_view = \
	ABSTRACT_VIEW=$(1) ABSTRACT_ODB=$(LANE_PLACED_ODB) ABSTRACT_SPEF=$(LANE_VIEW_SPEF) \
	ABSTRACT_CLOCKS=$(LANE_VIEW_CLOCKS) ABSTRACT_MODE=$(4) ABSTRACT_SDC=$(5) ABSTRACT_OUTPUT=$@ \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(LANE_CONFIG) PROJECT_ROOT=$(DEODAR_ROOT) WORK_HOME=$(LANE_ABSTRACT_DIR)/work \
	  NUM_CORES=$(TOP_NUM_CORES) CORNERS="$(2)" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	  RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/lane_abstract.tcl RUN_LOG_NAME_STEM=jtx_lane_$(3) run

$(LANE_ABSTRACT_DIR)/jtx_lane.lef: $(LANE_PLACED_ODB) $(DEODAR_ROOT)/flow/deodar_jtx/lane_abstract.tcl
	mkdir -p $(LANE_ABSTRACT_DIR)
	$(call lane_abstract_view,lef,slow fast,lef,,)

$(LANE_ABSTRACT_DIR)/jtx_lane_%.lib: $(LANE_PLACED_ODB) $(LANE_VIEW_SPEF) $(LANE_VIEW_SDC) $(DEODAR_ROOT)/flow/deodar_jtx/lane_abstract.tcl
	mkdir -p $(LANE_ABSTRACT_DIR)
	$(call lane_abstract_view,lib,$*,$*,func,$(LANE_VIEW_SDC))

# Shift views, for the hand-off
$(LANE_ABSTRACT_DIR)/jtx_lane_shift_%.lib: $(LANE_PLACED_ODB) $(LANE_VIEW_SPEF) $(LANE_SHIFT_SDC) $(DEODAR_ROOT)/flow/deodar_jtx/lane_abstract.tcl
	mkdir -p $(LANE_ABSTRACT_DIR)
	$(call lane_abstract_view,lib,$*,shift_$*,shift,$(LANE_SHIFT_SDC))

.PHONY: jtx_lane-abstract jtx_lane-shift-views
jtx_lane-abstract: $(LANE_ABSTRACT)
jtx_lane-shift-views: $(LANE_SHIFT_VIEWS)

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
ifeq ($(LANE_VIEW_STAGE),place)
TOP_WORK          ?= $(DEODAR_ROOT)/build/flow/deodar_jtx_place
else ifeq ($(LANE_VIEW_STAGE),cts)
TOP_WORK          ?= $(DEODAR_ROOT)/build/flow/deodar_jtx_cts
else
TOP_WORK          ?= $(DEODAR_ROOT)/build/flow/deodar_jtx
endif
TOP_RESULTS        = $(TOP_WORK)/results/asap7/deodar_jtx/base

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The lane's GDS is merged from a copy whose via cells carry the lane's
# prefix. The lane and the top both define VIA45_1_2_58_58, with different M5
# metal, and the merge would add the lane's to every one of the top's.
PYTHON_EXE        ?= python3
LANE_MERGE_GDS    ?= $(LANE_ABSTRACT_DIR)/jtx_lane_merge.gds

$(LANE_MERGE_GDS): $(LANE_RESULTS)/6_final.gds $(DEODAR_ROOT)/flow/deodar_jtx/lane_gds.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(DEODAR_ROOT)/flow/deodar_jtx/lane_gds.py $< $@ jtx_lane

# Yosys's abc can hang with a long TMPDIR
top_flow = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DEODAR_ROOT)/flow/deodar_jtx/config.mk PROJECT_ROOT=$(DEODAR_ROOT) \
	LANE_ABSTRACT_DIR=$(LANE_ABSTRACT_DIR) LANE_GDS=$(LANE_MERGE_GDS) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# Synthesis reads only the lane's slow Liberty, as a black box
.PHONY: deodar_jtx-netlist deodar_jtx-synth deodar_jtx-floorplan deodar_jtx-place
deodar_jtx-netlist: $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib
	$(top_flow) $(TOP_RESULTS)/1_2_yosys.v

deodar_jtx-synth: $(LANE_ABSTRACT)
	$(top_flow) synth

deodar_jtx-floorplan: $(LANE_ABSTRACT)
	$(top_flow) floorplan

deodar_jtx-place: $(LANE_ABSTRACT)
	$(top_flow) place

# The flow's stages depend on every Liberty file, so new lane views would
# rebuild it from synthesis. Timing views alone change nothing before global
# placement, which this target starts from.
.PHONY: deodar_jtx-replace
deodar_jtx-replace: $(LANE_ABSTRACT)
	$(top_flow) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Slack per clock, cell count and density, in logs/.../3_place_report.log
.PHONY: deodar_jtx-place-report
deodar_jtx-place-report:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/place_report.tcl RUN_LOG_NAME_STEM=3_place_report run

# Trial global route of the placement: congestion and routed-estimate slack,
# in logs/.../3_place_congestion.log and reports/.../3_place_congestion.rpt
.PHONY: deodar_jtx-congestion
deodar_jtx-congestion:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/place_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion run

# Clock tree, global and detailed route on the placed top
.PHONY: deodar_jtx-cts deodar_jtx-route deodar_jtx-finish
deodar_jtx-cts: $(LANE_ABSTRACT)
	$(top_flow) cts

deodar_jtx-route: $(LANE_ABSTRACT)
	$(top_flow) route

deodar_jtx-finish: $(LANE_ABSTRACT) $(LANE_MERGE_GDS)
	$(top_flow) $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc
	$(call wire_end_patches,$(TOP_RESULTS),$(TOP_WORK)/logs/asap7/deodar_jtx/base)
	$(top_flow) finish

# One stage of the top's flow by name, with no dependency check, such as
# make deodar_jtx-do-4_1_cts
deodar_jtx-do-%:
	$(top_flow) do-$*

# Placement on the lane at its clock tree
# The top's placement needs the lane's outline, pins and timing arcs, which
# the lane has once its tree is built, so it runs while the lane routes. The
# routed lane's abstract must then match the one placed on, and the top's
# clock tree and every later stage take the routed lane's views. Those
# stages are named one by one, because the flow's own targets would take
# the new Liberty files for a change of the netlist and start again from
# synthesis. The clock tree onwards runs again whenever the placement or a
# view of the routed lane is newer than the final GDS.
LANE_CTS_VIEWS ?= $(DEODAR_ROOT)/build/flow/lane_abstract_cts

.PHONY: deodar_jtx-place-early deodar_jtx-finish-staged
deodar_jtx-place-early:
	$(MAKE) --no-print-directory LANE_VIEW_STAGE=cts LANE_ABSTRACT_DIR=$(LANE_CTS_VIEWS) jtx_lane-abstract
	$(MAKE) --no-print-directory LANE_VIEW_STAGE=cts LANE_ABSTRACT_DIR=$(LANE_CTS_VIEWS) TOP_WORK=$(TOP_WORK) \
	  deodar_jtx-place

# Lane offsets set on the global route, in a session of its own that
# rewrites 5_1_grt.odb (flow/deodar_jtx/grt_offsets.tcl)
grt_offsets = CORNERS=slow RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/grt_offsets.tcl RUN_LOG_NAME_STEM=5_1_grt_offsets run

.PHONY: deodar_jtx-grt-offsets
deodar_jtx-grt-offsets:
	$(top_flow) $(grt_offsets)

deodar_jtx-finish-staged: $(LANE_ABSTRACT) $(LANE_MERGE_GDS)
	@test -e $(TOP_RESULTS)/3_place.odb || { echo "deodar_jtx-finish-staged: no placement, run deodar_jtx-place-early"; exit 1; }
	@diff -q <(grep -v "^#" $(LANE_CTS_VIEWS)/jtx_lane.lef) <(grep -v "^#" $(LANE_ABSTRACT_DIR)/jtx_lane.lef) || \
	  { echo "deodar_jtx-finish-staged: the routed lane's abstract differs from the one placed on"; exit 1; }
	@if [ ! -e $(TOP_RESULTS)/6_final.gds ] || [ -n "$$(find $(TOP_RESULTS)/3_place.odb $(LANE_ABSTRACT) $(LANE_MERGE_GDS) \
	    -newer $(TOP_RESULTS)/6_final.gds)" ]; then \
	  $(top_flow) do-4_1_cts do-4_cts do-5_1_grt || exit 1; \
	  $(top_flow) $(grt_offsets) || exit 1; \
	  $(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc || exit 1; \
	  rm -f $(TOP_RESULTS)/wire_ends.done $(TOP_RESULTS)/eco.done; \
	fi
	$(call wire_end_patches,$(TOP_RESULTS),$(TOP_WORK)/logs/asap7/deodar_jtx/base)
	@if [ ! -e $(TOP_RESULTS)/6_final.gds ] || [ $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/6_final.gds ]; then \
	  $(top_flow) do-6_final.sdc do-6_report do-gds || exit 1; \
	fi

# ECO on the routed top: each lane's dclk-to-lclk offset trimmed (offsets
# measured on the flow's extraction, trim buffers sized, placed and routed;
# flow/deodar_jtx/lane_trim.tcl), then the top extracted in a session of
# its own, and slew and hold repaired on that extraction, read for each
# corner, and routed (flow/deodar_jtx/top_eco.tcl),
# and the offsets measured again. deodar_jtx-lane-trim leaves out the
# repair. Neither is part of deodar_jtx-finish-staged. A step that routes
# runs again, up to TOP_ECO_TRIES times, while the router stops with
# DRT-1231: each pin that it names is listed for the next try, which
# destroys the wires of its net (flow/deodar_jtx/eco_route.tcl). The names
# keep the router's backslashes, without which findITerm misses the pins of
# array instances. With the untouched wires kept, one such retry per step is
# usual.
TOP_ECO_TRIES ?= 4
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/deodar_jtx/base

# $(1) script, $(2) corners, $(3) step
define top_eco_step
	@rm -f $(TOP_RESULTS)/eco_no_access.txt; try=1; \
	while :; do \
	  log=$(TOP_ECO_LOGS)/6_1_eco_$(3)_$$try.log; \
	  if $(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/$(1) CORNERS="$(2)" LANE_TRIM_STEP=$(3) \
	      RUN_LOG_NAME_STEM=6_1_eco_$(3)_$$try run > /dev/null; then \
	    grep "FLW-09[78]" $$log || true; break; \
	  fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ] || [ $$try -ge $(TOP_ECO_TRIES) ]; then \
	    tail -n 20 $$log; echo "top ECO: $(3) failed on try $$try"; exit 1; \
	  fi; \
	  echo "top ECO: $(3) try $$try stopped on pins without access point: $$(printf '%s' "$$pins" | tr '\n' ' ')"; \
	  printf '%s\n' "$$pins" >> $(TOP_RESULTS)/eco_no_access.txt; \
	  try=$$((try + 1)); \
	done
endef

.PHONY: deodar_jtx-eco deodar_jtx-eco-once deodar_jtx-lane-trim
deodar_jtx-eco:
	$(call top_eco_step,lane_trim.tcl,slow,measure)
	$(call top_eco_step,lane_trim.tcl,slow,trim)
	$(call top_eco_step,top_eco.tcl,slow,extract)
	$(call top_eco_step,top_eco.tcl,slow fast,repair)
	$(call top_eco_step,lane_trim.tcl,slow,check)
	rm -f $(TOP_RESULTS)/wire_ends.done
	touch $(TOP_RESULTS)/eco.done

# The ECO once on each routed database: eco.done goes when the top is
# routed again (deodar_jtx-finish-staged)
deodar_jtx-eco-once:
	@if [ -e $(TOP_RESULTS)/eco.done ]; then echo "deodar_jtx-eco-once: the routed top has had its ECO"; \
	else $(MAKE) --no-print-directory deodar_jtx-eco; fi

deodar_jtx-lane-trim:
	$(call top_eco_step,lane_trim.tcl,slow,measure)
	$(call top_eco_step,lane_trim.tcl,slow,trim)
	$(call top_eco_step,lane_trim.tcl,slow,check)
	rm -f $(TOP_RESULTS)/wire_ends.done

# GDS of the routed top merged again, after a change of the lane's GDS
.PHONY: deodar_jtx-gds
deodar_jtx-gds: $(LANE_MERGE_GDS)
	$(top_flow) do-gds

# Lane pin arrivals, skew, crossing pairs, slack and hold-buffer share of a
# stage's database, one corner at a time, in logs/.../cts_report_CORNER.log
REPORT_ODB        ?= 4_cts.odb
REPORT_CORNER     ?= slow

.PHONY: deodar_jtx-cts-report
deodar_jtx-cts-report:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/cts_report.tcl CORNERS=$(REPORT_CORNER) \
	  REPORT_ODB=$(REPORT_ODB) RUN_LOG_NAME_STEM=cts_report_$(REPORT_CORNER) run

# Each lane's lclk and dclk path stage by stage, at SS, on a stage's
# database (REPORT_ODB; REPORT_SPEF for an extraction), in
# logs/.../trunk_report.log
.PHONY: deodar_jtx-trunk-report
deodar_jtx-trunk-report:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/trunk_report.tcl CORNERS=slow \
	  REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) RUN_LOG_NAME_STEM=trunk_report run

# Clock nets of a routed database by class and layer, extraction against
# placement estimate, and a clock wire RC that makes them agree, at SS. The
# extraction is REPORT_SPEF or OpenRCX's, in a session of its own, in
# logs/.../clock_wire_extract.log and clock_wire_estimate.log
.PHONY: deodar_jtx-clock-wire-report
deodar_jtx-clock-wire-report:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/clock_wire_report.tcl CORNERS=slow \
	  REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) CLOCK_WIRE_STEP=extract RUN_LOG_NAME_STEM=clock_wire_extract run
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/clock_wire_report.tcl CORNERS=slow \
	  REPORT_ODB=$(REPORT_ODB) CLOCK_WIRE_STEP=estimate RUN_LOG_NAME_STEM=clock_wire_estimate run

# Picture of the placement, coloured by unit
TOP_PICTURE        = $(TOP_WORK)/deodar_jtx_place.png

.PHONY: deodar_jtx-picture
deodar_jtx-picture:
	$(top_flow) RUN_SCRIPT=$(DEODAR_ROOT)/flow/deodar_jtx/place_outline.tcl RUN_LOG_NAME_STEM=3_place_outline \
	  OUTLINE_FILE=$(TOP_WORK)/deodar_jtx_place.txt run
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(DEODAR_ROOT)/flow/deodar_jtx/place_picture.py \
	  $(TOP_WORK)/deodar_jtx_place.txt $(TOP_PICTURE)

# Picture of the routed top, from the flow's final report, scaled for the
# README
ROUTED_PICTURE_REPORTS ?= $(TOP_WORK)/reports/asap7/deodar_jtx/base

.PHONY: deodar_jtx-routed-picture
deodar_jtx-routed-picture:
	convert $(ROUTED_PICTURE_REPORTS)/final_routing.webp.png -resize 1100x -strip \
	  $(DEODAR_ROOT)/doc/figures/deodar_jtx_routed.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: deodar_jtx-early
deodar_jtx-early: deodar_jtx-netlist
	cd $(DEODAR_ROOT) && signoff run signoff/deodar_jtx.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(DEODAR_ROOT)/build/signoff/early_deodar_jtx
