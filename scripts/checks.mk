# ============================================================================
# checks.mk
# Project checks beside sign-off, and their self-test
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
SHELL       := /bin/bash

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final databases, the full sign-off runs of each level and the lane's views
CHECKS_LANE_RESULTS ?= $(CHECKS_ROOT)/build/flow/jtx_lane/results/asap7/jtx_lane/base
CHECKS_TOP_RESULTS  ?= $(CHECKS_ROOT)/build/flow/deodar_jtx/results/asap7/deodar_jtx/base
CHECKS_LANE_ODB     ?= $(CHECKS_LANE_RESULTS)/6_final.odb
CHECKS_TOP_ODB      ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_LANE_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/full_jtx_lane
CHECKS_TOP_SIGNOFF  ?= $(CHECKS_ROOT)/build/signoff/full_deodar_jtx
CHECKS_LANE_VIEWS   ?= $(CHECKS_ROOT)/build/flow/lane_abstract
CHECKS_MEMORY_LIB   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_JOBS ?= 2

# The kit's Liberty lists for each corner, as the platform builds them, with
# every flavour that either level uses. MAKEFLAGS is cleared so that the
# inner make takes no job slots of this one.
CHECKS_FLAVOURS := LVT RVT SLVT
checks_kit_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CHECKS_ROOT)/flow/jtx_lane/config.mk ASAP7_USE_VT="$(CHECKS_FLAVOURS)" \
                    print-$(1)_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

CHECKS_LIBRARIES = --libs-slow "$(call checks_kit_libs,WC)" \
                   --libs-typical "$(call checks_kit_libs,TC)" \
                   --libs-fast "$(call checks_kit_libs,BC)" \
                   --memory-lib $(CHECKS_MEMORY_LIB)

CHECKS_LEVELS = --lane-odb $(CHECKS_LANE_ODB) --lane-signoff $(CHECKS_LANE_SIGNOFF) --lane-results $(CHECKS_LANE_RESULTS) \
                --top-odb $(CHECKS_TOP_ODB) --top-signoff $(CHECKS_TOP_SIGNOFF) --top-results $(CHECKS_TOP_RESULTS)

# Each check's output goes to its log, which is printed, and the check passes
# only on the PASS verdict in the log's last line, so that a crash or a
# time-out after the output fails too.
define checks_verdict
	@cat $(2)
	@grep -q "^$(1) PASS" <(tail -n 1 $(2)) || { echo "$(1): FAIL, see $(2)"; exit 1; }
endef

.PHONY: checks flat-timing hold-share slvt-share lane-utilization layout-shares checks-selftest

checks: flat-timing hold-share layout-shares

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

flat-timing:
	@mkdir -p $(CHECKS_WORK)/flat_timing
	@$(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py $(CHECKS_LEVELS) $(CHECKS_LIBRARIES) \
	  --work $(CHECKS_WORK)/flat_timing --jobs $(CHECKS_JOBS) > $(CHECKS_WORK)/flat_timing.log 2>&1 || true
	$(call checks_verdict,FLAT_TIMING,$(CHECKS_WORK)/flat_timing.log)

# ----------------------------------------------------------------------------
# Hold report per corner with the hold-cell shares
# ----------------------------------------------------------------------------

# The report, hold_report.txt, is the excerpt that runs/ keeps. HOLD_LEVELS
# can name one level while the other has no routed database.
HOLD_LEVELS ?= jtx_lane deodar_jtx

hold-share:
	@mkdir -p $(CHECKS_WORK)/hold_report
	@$(PYTHON) $(CHECKS_ROOT)/scripts/hold_report.py $(CHECKS_LEVELS) $(CHECKS_LIBRARIES) --levels "$(HOLD_LEVELS)" \
	  --lane-views $(CHECKS_LANE_VIEWS) --work $(CHECKS_WORK)/hold_report --jobs $(CHECKS_JOBS) \
	  --report $(CHECKS_WORK)/hold_report.txt > $(CHECKS_WORK)/hold_report.log 2>&1 || true
	$(call checks_verdict,HOLD_REPORT,$(CHECKS_WORK)/hold_report.log)

# ----------------------------------------------------------------------------
# Cell shares, lane utilization and channels on the final databases
# ----------------------------------------------------------------------------

layout-shares:
	@mkdir -p $(CHECKS_WORK)
	@SHARES_LANE_ODB=$(CHECKS_LANE_ODB) SHARES_TOP_ODB=$(CHECKS_TOP_ODB) \
	  timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/layout_shares.tcl \
	  > $(CHECKS_WORK)/layout_shares.log 2>&1 || true
	$(call checks_verdict,LAYOUT_SHARES,$(CHECKS_WORK)/layout_shares.log)

slvt-share lane-utilization: layout-shares

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A small lane and top built from tests/cases break every target: hold and
# SLVT shares, utilization, a wide channel and a lane out of the row, lclk
# insertion, skew, pin offsets, crossing pairs and hold. Every lane's txclk
# mux takes lclk on its tclk input. In lanes 0 to 6 test_mode holds the mux,
# so their lclk registers leave out the txclk ones. Lane 7's select comes
# from a register, so its txclk registers take both clocks. Missing inputs,
# a hold row that does not parse and a sign-off run made on another database
# or netlist must fail as well. So
# must the top's applied constraints when they are missing, name a reference
# pin that the netlist lacks, are in another time unit or were made from
# other committed constraints. Each run must end on its FAIL verdict with
# the messages named here. The top's sign-off run is stood in for by its
# netlist and the constraints that the case build writes with their
# reference pins.
CHECKS_CASE := $(CHECKS_WORK)/selftest

checks-selftest:
	@rm -rf $(CHECKS_CASE)
	@mkdir -p $(CHECKS_CASE)/lane $(CHECKS_CASE)/top
	@for level in lane top; do \
	  CASE_LEVEL=$$level CASE_DIR=$(CHECKS_CASE)/$$level CASE_LANE_LEF=$(CHECKS_CASE)/lane/jtx_lane.lef \
	  CASE_LIBS="$(call checks_kit_libs,WC)" CASE_MEMORY_LIB=$(CHECKS_MEMORY_LIB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/tests/cases/checks_case.tcl \
	    > $(CHECKS_CASE)/$${level}_build.log 2>&1 && test -f $(CHECKS_CASE)/$$level/6_final.odb || \
	    { cat $(CHECKS_CASE)/$${level}_build.log; echo "checks-selftest: the small $$level was not built"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_CASE)/top_signoff/layout $(CHECKS_CASE)/top_signoff/timing/func/SS
	@cp $(CHECKS_CASE)/top/6_final.v $(CHECKS_CASE)/top_signoff/layout/final.v
	@cp $(CHECKS_CASE)/top/effective_func.sdc $(CHECKS_CASE)/top_signoff/timing/func/SS/effective.sdc
	@expect() { \
	  name=$$1; verdict=$$2; log=$(CHECKS_CASE)/$$name.log; shift 2; \
	  if "$${command[@]}" > $$log 2>&1; then \
	    echo "checks-selftest: $$name passed a bad input, see $$log"; exit 1; \
	  fi; \
	  grep -q "^$$verdict FAIL" <(tail -n 1 $$log) || \
	    { cat $$log; echo "checks-selftest: $$log has no $$verdict FAIL verdict"; exit 1; }; \
	  for message in "$$@"; do \
	    grep -qF -- "$$message" <(grep "FAIL" $$log) || \
	      { cat $$log; echo "checks-selftest: $$log lacks '$$message'"; exit 1; }; \
	    echo "checks-selftest: $$name failed as expected: $$message"; \
	  done; \
	}; \
	case_levels=(--lane-odb $(CHECKS_CASE)/lane/6_final.odb --lane-signoff $(CHECKS_CASE)/no_signoff \
	  --lane-results $(CHECKS_CASE)/lane --top-odb $(CHECKS_CASE)/top/6_final.odb \
	  --top-signoff $(CHECKS_CASE)/top_signoff --top-results $(CHECKS_CASE)/top); \
	slow=(--libs-slow "$(call checks_kit_libs,WC)" --memory-lib $(CHECKS_MEMORY_LIB) --corners slow --modes func); \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --work $(CHECKS_CASE)/flat_timing --jobs 1); \
	expect flat_timing FLAT_TIMING "insertion lclk at lane flops" "dclk-to-lclk pin offset" \
	  "u_lane0 lclk: 3 registers, skew" "hierarchy lclk: 27 registers, skew" "u_lane0 txclk: 2 registers, skew" \
	  "hierarchy txclk0: 2 registers, skew" "u_lane7/u_phase_fifo/out_reg/CLK (lclk, txclk7)" \
	  "crossing pairs in u_lane0" "hold lclk"; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --lane-results $(CHECKS_CASE)/missing --work $(CHECKS_CASE)/flat_timing_missing --jobs 1); \
	expect flat_timing_missing FLAT_TIMING "cannot run"; \
	mkdir -p $(CHECKS_CASE)/stale_signoff/layout $(CHECKS_CASE)/stale_signoff/parasitics; \
	cp $(CHECKS_CASE)/lane/6_final.v $(CHECKS_CASE)/stale_signoff/layout/final.v; \
	cp $(CHECKS_CASE)/lane/6_final.spef $(CHECKS_CASE)/stale_signoff/parasitics/SS.spef; \
	printf '{"inputs": {"%s": "0"}}\n' "$$(realpath -s --relative-to=$(CHECKS_ROOT) $(CHECKS_CASE)/lane/6_final.odb)" \
	  > $(CHECKS_CASE)/stale_signoff/report.json; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --lane-signoff $(CHECKS_CASE)/stale_signoff --work $(CHECKS_CASE)/flat_timing_stale --jobs 1); \
	expect flat_timing_stale FLAT_TIMING "was made on another"; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --top-signoff $(CHECKS_CASE)/no_signoff --work $(CHECKS_CASE)/flat_timing_no_constraints --jobs 1); \
	expect flat_timing_no_constraints FLAT_TIMING "has no effective.sdc for the slow corner"; \
	cp -r $(CHECKS_CASE)/top_signoff $(CHECKS_CASE)/other_signoff; \
	echo "// another netlist" >> $(CHECKS_CASE)/other_signoff/layout/final.v; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --top-signoff $(CHECKS_CASE)/other_signoff --work $(CHECKS_CASE)/flat_timing_other --jobs 1); \
	expect flat_timing_other FLAT_TIMING "was made on another netlist"; \
	cp -r $(CHECKS_CASE)/top_signoff $(CHECKS_CASE)/reference_signoff; \
	sed -i 's#u_align/sysref_reg/CLK#u_align/missing_reg/CLK#' $(CHECKS_CASE)/reference_signoff/timing/func/SS/effective.sdc; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --top-signoff $(CHECKS_CASE)/reference_signoff --work $(CHECKS_CASE)/flat_timing_reference --jobs 1); \
	expect flat_timing_reference FLAT_TIMING "does not read cleanly" "u_align/missing_reg/CLK"; \
	cp -r $(CHECKS_CASE)/top_signoff $(CHECKS_CASE)/unit_signoff; \
	sed -i 's#-period 0.895100#-period 895.100000#' $(CHECKS_CASE)/unit_signoff/timing/func/SS/effective.sdc; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --top-signoff $(CHECKS_CASE)/unit_signoff --work $(CHECKS_CASE)/flat_timing_unit --jobs 1); \
	expect flat_timing_unit FLAT_TIMING "gives lclk a period of"; \
	cp -r $(CHECKS_CASE)/top_signoff $(CHECKS_CASE)/recorded_signoff; \
	echo '{"inputs": {"constraints/deodar_jtx_func.sdc": "0"}}' > $(CHECKS_CASE)/recorded_signoff/report.json; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/flat_timing.py "$${case_levels[@]}" "$${slow[@]}" \
	  --top-signoff $(CHECKS_CASE)/recorded_signoff --work $(CHECKS_CASE)/flat_timing_recorded --jobs 1); \
	expect flat_timing_recorded FLAT_TIMING "applied another constraints/deodar_jtx_func.sdc"; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/hold_report.py "$${case_levels[@]}" "$${slow[@]}" \
	  --levels jtx_lane --lane-views $(CHECKS_LANE_VIEWS) --work $(CHECKS_CASE)/hold_report \
	  --report $(CHECKS_CASE)/hold_report.txt --jobs 1); \
	expect hold_report HOLD_REPORT "hold lclk" "jtx_lane: hold buffers and delay cells are"; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/hold_report.py "$${case_levels[@]}" "$${slow[@]}" \
	  --levels deodar_jtx --lane-views $(CHECKS_CASE)/missing --work $(CHECKS_CASE)/hold_report_missing \
	  --report $(CHECKS_CASE)/hold_report_missing.txt --jobs 1); \
	expect hold_report_missing HOLD_REPORT "cannot run" "$(CHECKS_CASE)/missing/jtx_lane_slow.lib does not exist"; \
	cp -r $(CHECKS_ROOT)/constraints $(CHECKS_CASE)/constraints_stray; \
	echo 'puts "hold_report: slack jtx_lane func slow lclk"' >> $(CHECKS_CASE)/constraints_stray/jtx_lane_func.sdc; \
	command=($(PYTHON) $(CHECKS_ROOT)/scripts/hold_report.py "$${case_levels[@]}" "$${slow[@]}" \
	  --levels jtx_lane --lane-views $(CHECKS_LANE_VIEWS) --constraints $(CHECKS_CASE)/constraints_stray \
	  --work $(CHECKS_CASE)/hold_report_stray --report $(CHECKS_CASE)/hold_report_stray.txt --jobs 1); \
	expect hold_report_stray HOLD_REPORT "unparsed line 'hold_report: slack jtx_lane func slow lclk'"; \
	command=(env SHARES_LANE_ODB=$(CHECKS_CASE)/lane/6_final.odb SHARES_TOP_ODB=$(CHECKS_CASE)/top/6_final.odb \
	  timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/layout_shares.tcl); \
	expect layout_shares LAYOUT_SHARES "jtx_lane: hold buffers and delay cells are" "jtx_lane: SLVT cells are" \
	  "jtx_lane: utilization" "channel between u_lane3 and u_lane4" "u_lane7 (y" "block: SLVT cells are"; \
	command=(env SHARES_LANE_ODB=$(CHECKS_CASE)/missing.odb SHARES_TOP_ODB=$(CHECKS_CASE)/top/6_final.odb \
	  timeout 600 openroad -no_init -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/layout_shares.tcl); \
	expect layout_shares_missing LAYOUT_SHARES "cannot run: database $(CHECKS_CASE)/missing.odb does not exist"
	@echo "checks-selftest: every check failed on its bad inputs"
