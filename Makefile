# ============================================================================
# Makefile
# Deodar-JTX build, test and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT        := $(abspath .)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

include flow/jtx_lane.mk
include flow/deodar_jtx.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/proofs.mk

CI_WORK     := $(ROOT)/build/ci_work
SIGNOFF_OUT := $(ROOT)/build/signoff

# Cores for each sign-off run. CI runs two at a time beside the flow.
SIGNOFF_JOBS ?= 4
SIGNOFF      := signoff run -j $(SIGNOFF_JOBS)


.PHONY: signoff signoff-lane signoff-lane-run signoff-top signoff-top-run reset-sim-netlist reset-sim-netlist-selftest scan-shift-final \
        well-taps well-taps-selftest \
        coverage coverage-top coverage-lane
.PHONY: all ci lock function function-lane function-top model-test model-cases \
        docs docs-selftest early place mutants mutants-top mutants-lane clean \
        check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-selftest \
        reset-sim reset-sim-selftest scan-shift scan-shift-lane scan-shift-top

all: place

# ----------------------------------------------------------------------------
# Specification and model
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

model-cases:
	$(PYTHON) model/gen_cases.py tests/cases

DOCUMENTS := $(wildcard doc/*.rst runs/*.rst)

docs:
	$(PYTHON) scripts/check_docs.py $(DOCUMENTS)

# Each bad document must be rejected by the parser, not by a crash
DOCS_BAD_CASES := $(wildcard tests/cases/docs_*.rst)

docs-selftest:
	@mkdir -p $(CI_WORK)/selftest
	@test -n "$(DOCS_BAD_CASES)" || { echo "docs-selftest: no bad documents in tests/cases"; exit 1; }
	@for document in $(DOCS_BAD_CASES); do \
	  log=$(CI_WORK)/selftest/$$(basename $$document .rst).log; \
	  if $(PYTHON) scripts/check_docs.py $$document > $$log 2>&1; then \
	    echo "docs-selftest: $$document was accepted"; exit 1; \
	  fi; \
	  grep -q "^check_docs: 0 of 1 documents parse cleanly" $$log || \
	    { echo "docs-selftest: $$document did not fail cleanly, see $$log"; exit 1; }; \
	  echo "docs-selftest: $$document rejected: $$(grep -m 1 -o '(\(WARNING\|ERROR\|SEVERE\)/[0-9]) .*' $$log)"; \
	done

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------

lock:
	signoff lock

FUNCTION_CHECKS := lock,design,bench

function-top:
	$(SIGNOFF) signoff/deodar_jtx.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_deodar_jtx

function-lane:
	$(SIGNOFF) signoff/jtx_lane.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_jtx_lane

function: function-top function-lane

mutants-top:
	$(SIGNOFF) signoff/deodar_jtx.toml --only mutants --out $(SIGNOFF_OUT)/mutants_deodar_jtx

mutants-lane:
	$(SIGNOFF) signoff/jtx_lane.toml --only mutants --out $(SIGNOFF_OUT)/mutants_jtx_lane

mutants: mutants-top mutants-lane

coverage-top:
	$(SIGNOFF) signoff/deodar_jtx.toml --only coverage --out $(SIGNOFF_OUT)/coverage_deodar_jtx

coverage-lane:
	$(SIGNOFF) signoff/jtx_lane.toml --only coverage --out $(SIGNOFF_OUT)/coverage_jtx_lane

coverage: coverage-top coverage-lane

# ----------------------------------------------------------------------------
# Flow to placement and early checks
# ----------------------------------------------------------------------------

place: jtx_lane-place deodar_jtx-place

early: jtx_lane-early jtx_lane-place deodar_jtx-early

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

# The verdict is read from the last line as well as the exit status, so that
# a crash of openroad after its output fails too.
CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/check_floorplan.tcl

define check_floorplan_run
	$(1) $(CHECK_FLOORPLAN) > $(2) 2>&1 || { cat $(2); echo "check-floorplan: failed, see $(2)"; exit 1; }
	@cat $(2)
	@grep -q "^CHECK_FLOORPLAN PASS" <(tail -n 1 $(2)) || { echo "check-floorplan: no verdict in $(2)"; exit 1; }
endef

# Both levels in full, on their detailed placement
check-floorplan: jtx_lane-place deodar_jtx-place
	@mkdir -p $(CI_WORK)
	$(call check_floorplan_run,CHECK_LEVELS="lane top" CHECK_TOP_STAGE=placed \
	  CHECK_LANE_ODB=$(JTX_LANE_PLACE_DB) CHECK_LANE_CONFIG=$(JTX_LANE_CONFIG) \
	  CHECK_TOP_ODB=$(TOP_RESULTS)/3_place.odb CHECK_TOP_CONFIG=$(ROOT)/flow/deodar_jtx/config.mk,\
	  $(CI_WORK)/check_floorplan.log)

# The lane as CI places it first, then the placed lane with the top's floorplan
check-floorplan-lane: jtx_lane-global-place
	@mkdir -p $(CI_WORK)
	$(call check_floorplan_run,CHECK_LEVELS=lane \
	  CHECK_LANE_ODB=$(JTX_LANE_GP_DB) CHECK_LANE_CONFIG=$(JTX_LANE_CONFIG),\
	  $(CI_WORK)/check_floorplan_lane.log)

check-floorplan-top: jtx_lane-place deodar_jtx-floorplan
	@mkdir -p $(CI_WORK)
	$(call check_floorplan_run,CHECK_LEVELS="lane top" CHECK_TOP_STAGE=floorplan \
	  CHECK_LANE_ODB=$(JTX_LANE_PLACE_DB) CHECK_LANE_CONFIG=$(JTX_LANE_CONFIG) \
	  CHECK_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb CHECK_TOP_CONFIG=$(ROOT)/flow/deodar_jtx/config.mk,\
	  $(CI_WORK)/check_floorplan_top.log)

# Bad inputs, each of which must fail with its own messages: a lane settings
# file that routes up to M7, a lane database with an M6 strap in the north
# band and a ser_data register moved north, the same database stitched by the
# flow's scan steps with one chain cut, a database that does not exist, and a
# top floorplan with one memory of a pair unmirrored.
SELFTEST_WORK := $(CI_WORK)/selftest

check-floorplan-selftest: jtx_lane-global-place jtx_lane-place deodar_jtx-floorplan
	@mkdir -p $(SELFTEST_WORK)
	@rm -f $(SELFTEST_WORK)/*.odb
	DAMAGE_INPUT=$(JTX_LANE_GP_DB) DAMAGE_OUTPUT=$(SELFTEST_WORK)/lane_damaged.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_lane_damage.tcl \
	  > $(SELFTEST_WORK)/lane_damage.log 2>&1 || { cat $(SELFTEST_WORK)/lane_damage.log; exit 1; }
	DAMAGE_ROOT=$(ROOT) DAMAGE_INPUT=$(JTX_LANE_GP_DB) DAMAGE_OUTPUT=$(SELFTEST_WORK)/lane_chain_cut.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_chain_damage.tcl \
	  > $(SELFTEST_WORK)/chain_damage.log 2>&1 || { cat $(SELFTEST_WORK)/chain_damage.log; exit 1; }
	DAMAGE_INPUT=$(TOP_RESULTS)/2_floorplan.odb DAMAGE_OUTPUT=$(SELFTEST_WORK)/top_unmirrored.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_top_damage.tcl \
	  > $(SELFTEST_WORK)/top_damage.log 2>&1 || { cat $(SELFTEST_WORK)/top_damage.log; exit 1; }
	@expect() { \
	  name=$$1; log=$(SELFTEST_WORK)/$$name.log; shift; \
	  if env "$${environment[@]}" $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "check-floorplan-selftest: $$log passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^CHECK_FLOORPLAN FAIL" <(tail -n 1 $$log) || \
	    { cat $$log; echo "check-floorplan-selftest: $$log has no verdict line"; exit 1; }; \
	  for message in "$$@"; do \
	    grep -qF -- "$$message" <(grep "^check_floorplan: FAIL" $$log) || \
	      { cat $$log; echo "check-floorplan-selftest: $$log lacks '$$message'"; exit 1; }; \
	    echo "check-floorplan-selftest: $$name failed as expected: $$message"; \
	  done; \
	}; \
	lane=(CHECK_LEVELS=lane CHECK_LANE_CONFIG=$(JTX_LANE_CONFIG)); \
	environment=("$${lane[@]}" CHECK_LANE_ODB=$(JTX_LANE_GP_DB) CHECK_LANE_CONFIG=tests/cases/floorplan_lane_m7.mk); \
	expect lane_m7 "lane: MAX_ROUTING_LAYER is 'M7'"; \
	environment=("$${lane[@]}" CHECK_LANE_ODB=$(SELFTEST_WORK)/lane_damaged.odb); \
	expect lane_damaged "lane: 1 M6 supply shapes enter the north band" "lane: 1 of 32 ser_data registers lie more than"; \
	environment=("$${lane[@]}" CHECK_LANE_ODB=$(SELFTEST_WORK)/lane_chain_cut.odb); \
	expect lane_chain_cut "lane: the chain from scan_in[0] ends on 0 scan loads" "lane: 3 chains of its own flops, must be 4"; \
	environment=("$${lane[@]}" CHECK_LANE_ODB=$(SELFTEST_WORK)/missing.odb); \
	expect lane_missing "cannot run: database $(SELFTEST_WORK)/missing.odb does not exist"; \
	environment=(CHECK_LEVELS=top CHECK_TOP_STAGE=floorplan CHECK_TOP_ODB=$(SELFTEST_WORK)/top_unmirrored.odb \
	  CHECK_TOP_CONFIG=$(ROOT)/flow/deodar_jtx/config.mk); \
	expect top_unmirrored "(rank 0) is in R0, must be mirrored (MY)" "has its pins on the west edge, must face the channel (east)"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

RESET_SIM_WORK ?= $(ROOT)/build/reset_sim

reset-sim:
	$(PYTHON) scripts/reset_sim.py -o $(RESET_SIM_WORK)

# The phase FIFO's write pointer without its reset must leave unknowns
reset-sim-selftest:
	@mkdir -p $(RESET_SIM_WORK)
	@if $(PYTHON) scripts/reset_sim.py -o $(RESET_SIM_WORK) -r staggered -c tests/cases/reset_sim_fifo_pointer.sed \
	    > $(RESET_SIM_WORK)/selftest.log 2>&1; then \
	  echo "reset-sim-selftest: a FIFO pointer without reset was accepted"; exit 1; \
	fi
	@grep -q "^RESET SIM FAIL.*write_pointer" $(RESET_SIM_WORK)/selftest.log || \
	  { echo "reset-sim-selftest: no unknown write_pointer, see $(RESET_SIM_WORK)/selftest.log"; exit 1; }
	@echo "reset-sim-selftest: the FIFO write pointer without reset failed as expected"

# ----------------------------------------------------------------------------
# Mask table commits in Icarus
# ----------------------------------------------------------------------------

INJECTOR_SIM_WORK ?= $(ROOT)/build/injector_sim
INJECTOR_SIM_CASE := tests/cases/injector_sim_stale.sed
INJECTOR_SIM_COPY  = $(INJECTOR_SIM_WORK)/selftest

.PHONY: injector-sim injector-sim-selftest
injector-sim:
	$(PYTHON) scripts/injector_sim.py -o $(INJECTOR_SIM_WORK)

# Both table reads as continuous assignments must miss a commit into the
# entry in use, at the data injector's mask and at the read port
injector-sim-selftest:
	@rm -rf $(INJECTOR_SIM_COPY)
	@mkdir -p $(INJECTOR_SIM_COPY)
	@cp -r rtl $(INJECTOR_SIM_COPY)/rtl
	@sed -f $(INJECTOR_SIM_CASE) rtl/lane/jtx_injector.sv > $(INJECTOR_SIM_COPY)/rtl/lane/jtx_injector.sv
	@test "$$(grep -c '^ *assign [a-z_]* = select_entry(' $(INJECTOR_SIM_COPY)/rtl/lane/jtx_injector.sv)" = 2 || \
	  { echo "injector-sim-selftest: $(INJECTOR_SIM_CASE) did not make both table reads continuous assignments"; exit 1; }
	@if $(PYTHON) scripts/injector_sim.py -o $(INJECTOR_SIM_COPY) -r $(INJECTOR_SIM_COPY)/rtl \
	    > $(INJECTOR_SIM_WORK)/selftest.log 2>&1; then \
	  echo "injector-sim-selftest: table reads as continuous assignments were accepted"; exit 1; \
	fi
	@grep -q "^FAIL data injector .*, mask after entry 0 committed while in use" $(INJECTOR_SIM_WORK)/selftest.log && \
	  grep -q "^FAIL block injector .*, read_entry of entry 0 committed while in use" $(INJECTOR_SIM_WORK)/selftest.log && \
	  grep "^INJECTOR SIM FAIL: " $(INJECTOR_SIM_WORK)/selftest.log || \
	  { echo "injector-sim-selftest: no stale mask and read_entry, see $(INJECTOR_SIM_WORK)/selftest.log"; exit 1; }
	@echo "injector-sim-selftest: the table reads as continuous assignments failed as expected"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Netlists of the stitched, placed levels, shifted through every chain. The
# top's own chains run with the lane netlist and the kit's SRAM model.
SCAN_SHIFT_WORK ?= $(ROOT)/build/scan_shift

scan-shift-lane: jtx_lane-place
	@mkdir -p $(SCAN_SHIFT_WORK)
	@rm -f $(SCAN_SHIFT_WORK)/jtx_lane.v
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(JTX_LANE_PLACE_DB) $(SCAN_SHIFT_WORK)/jtx_lane.v | \
	  openroad -no_init -no_splash -threads 1 > $(SCAN_SHIFT_WORK)/jtx_lane_netlist.log 2>&1
	sh scripts/scan_shift_sim.sh -n $(SCAN_SHIFT_WORK)/jtx_lane.v -t jtx_lane -o $(SCAN_SHIFT_WORK)/lane \
	  -k "tclk lclk dclk"

scan-shift-top: scan-shift-lane deodar_jtx-place
	@rm -f $(SCAN_SHIFT_WORK)/deodar_jtx.v
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(TOP_RESULTS)/3_place.odb $(SCAN_SHIFT_WORK)/deodar_jtx.v | \
	  openroad -no_init -no_splash -threads 1 > $(SCAN_SHIFT_WORK)/deodar_jtx_netlist.log 2>&1
	sh scripts/scan_shift_sim.sh -n $(SCAN_SHIFT_WORK)/deodar_jtx.v -t deodar_jtx -o $(SCAN_SHIFT_WORK)/top \
	  -c 36 -b 0 -w 36 -k tclk -p -- $(SCAN_SHIFT_WORK)/jtx_lane.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

scan-shift: scan-shift-lane scan-shift-top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each level is built by its own flow to GDS and judged under its own
# configuration, which names the final database. The top is built on the
# views of the routed lane, so it starts once the lane is routed, and the
# lane's sign-off runs beside the top's flow.
LANE_FINAL_RESULTS ?= $(JTX_LANE_RESULTS)
TOP_FINAL_RESULTS  ?= $(TOP_RESULTS)
FINAL_WORK         ?= $(ROOT)/build/final_checks

# make signoff passes --record, so that the closing run's figures become
# the record in runs/signoff.csv. The run writes that file into the checkout,
# and the hand-off counts nothing in runs/ as a design input.
SIGNOFF_FLAGS ?=

signoff-lane-run:
	$(SIGNOFF) signoff/jtx_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_jtx_lane

signoff-lane:
	$(MAKE) --no-print-directory jtx_lane-final
	$(MAKE) --no-print-directory signoff-lane-run

signoff-top-run:
	$(SIGNOFF) signoff/deodar_jtx.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_deodar_jtx

signoff-top:
	$(MAKE) --no-print-directory jtx_lane-final
	$(MAKE) --no-print-directory jtx_lane-abstract
	$(MAKE) --no-print-directory deodar_jtx-finish
	$(MAKE) --no-print-directory signoff-top-run

# Four-state reset simulation on the final netlists: the lane netlist under
# the top RTL, then the top netlist with the lane netlist in all eight places
reset-sim-netlist:
	$(PYTHON) scripts/reset_sim.py -o $(FINAL_WORK)/reset_sim -l $(LANE_FINAL_RESULTS)/6_final.v
	$(PYTHON) scripts/reset_sim.py -o $(FINAL_WORK)/reset_sim -n $(TOP_FINAL_RESULTS)/6_final.v \
	  -l $(LANE_FINAL_RESULTS)/6_final.v

# A lane netlist with its dclk reset cut must leave cfg_ack unknown
reset-sim-netlist-selftest:
	@mkdir -p $(FINAL_WORK)
	@if $(PYTHON) scripts/reset_sim.py -o $(FINAL_WORK)/reset_sim_selftest -r together \
	    -l $(LANE_FINAL_RESULTS)/6_final.v -c tests/cases/reset_sim_lane_drst.sed \
	    > $(FINAL_WORK)/reset_sim_netlist_selftest.log 2>&1; then \
	  echo "reset-sim-netlist-selftest: a lane netlist without its dclk reset was accepted"; exit 1; \
	fi
	@grep -q "^RESET SIM FAIL.*cfg_ack" $(FINAL_WORK)/reset_sim_netlist_selftest.log || \
	  { echo "reset-sim-netlist-selftest: no unknown cfg_ack, see $(FINAL_WORK)/reset_sim_netlist_selftest.log"; exit 1; }
	@echo "reset-sim-netlist-selftest: the lane netlist without its dclk reset failed as expected"

# Shift through every chain of the final netlists: the lane alone, then all
# 36 chains of the top through eight copies of the lane netlist
scan-shift-final:
	@mkdir -p $(FINAL_WORK)
	sh scripts/scan_shift_sim.sh -n $(LANE_FINAL_RESULTS)/6_final.v -t jtx_lane -o $(FINAL_WORK)/scan_lane \
	  -k "tclk lclk dclk"
	sh scripts/scan_shift_sim.sh -n $(TOP_FINAL_RESULTS)/6_final.v -t deodar_jtx -o $(FINAL_WORK)/scan_top \
	  -c 36 -b 0 -w 36 -k tclk -p -- $(LANE_FINAL_RESULTS)/6_final.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# N-wells without a tap in the top's merged GDS, lanes included. It stands
# in for the sign-off's wells item, which counts as taps only the tap masters
# that the top itself places, not the lanes' own. The self-test removes the
# taps of one row band from the lane's GDS, which must fail.
WELL_TAPS_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef)

well-taps:
	@mkdir -p $(FINAL_WORK)
	$(PYTHON_EXE) scripts/well_taps.py $(TOP_FINAL_RESULTS)/6_final.gds deodar_jtx $(WELL_TAPS_LEFS) \
	  > $(FINAL_WORK)/well_taps.log 2>&1 || true
	@cat $(FINAL_WORK)/well_taps.log
	@grep -q "^WELL_TAPS PASS" <(tail -n 1 $(FINAL_WORK)/well_taps.log) || { echo "well-taps: FAIL"; exit 1; }

well-taps-selftest:
	@mkdir -p $(FINAL_WORK)
	$(PYTHON_EXE) tests/cases/well_taps_remove.py $(LANE_FINAL_RESULTS)/6_final.gds $(FINAL_WORK)/lane_missing_taps.gds
	@if $(PYTHON_EXE) scripts/well_taps.py $(FINAL_WORK)/lane_missing_taps.gds jtx_lane $(WELL_TAPS_LEFS) \
	    > $(FINAL_WORK)/well_taps_selftest.log 2>&1; then \
	  echo "well-taps-selftest: a lane without taps in one band was accepted"; exit 1; \
	fi
	@grep -q "^WELL_TAPS FAIL" <(tail -n 1 $(FINAL_WORK)/well_taps_selftest.log) || \
	  { cat $(FINAL_WORK)/well_taps_selftest.log; echo "well-taps-selftest: no verdict"; exit 1; }
	@grep "untied" $(FINAL_WORK)/well_taps_selftest.log | head -n 2
	@echo "well-taps-selftest: the lane without taps in one band failed as expected"

# Both levels from a clean checkout to GDS, the command on each, then the
# project's own scripts. The lane is taken through its clock tree first. The
# top is then placed on the views of the lane at its tree while the lane
# routes, the lane's sign-off runs while the top builds its tree and routes
# on the routed lane's views, and the top's sign-off follows. Thread counts
# are fixed, so that a run repeats: 8 for the lane's flow and the top's
# tree and routing, 4 for the top's placement beside the lane, 4 for the
# lane's sign-off and 8 for the top's, which runs alone. The routed top
# gets its ECO (lane offset trim, slew and hold; deodar_jtx-eco) at 8
# threads before its sign-off. Both sign-off runs
# record their figures. The commit and the state of the design inputs are
# recorded first (handoff-source), and the hand-off views, built last, name
# that commit and fail if a file outside runs/ has left it. Every step runs,
# each check in a step of its own (in the closing run a failing flat timing
# check stopped 'make checks' before the hold report, which also needs the
# lane's shift views); the target fails at the end if any step did.
# signoff's verdict stands in each run's report.json.
SIGNOFF_STEPS := flat-timing jtx_lane-shift-views hold-share layout-shares checks-selftest \
                 reset-sim-netlist reset-sim-netlist-selftest scan-shift-final well-taps well-taps-selftest \
                 handoff handoff-selftest
SIGNOFF_LOGS  := $(ROOT)/build/signoff_logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); failed=""; \
	step() { echo "signoff: $$1 at $$(( $$(date +%s) - start )) s"; }; \
	step "source commit"; \
	$(MAKE) --no-print-directory handoff-source || failed="$$failed handoff-source"; \
	step "lane to its clock tree"; \
	$(MAKE) --no-print-directory JTX_LANE_CORES=8 jtx_lane-cts || failed="$$failed jtx_lane-cts"; \
	step "top placement beside the lane's routing"; \
	$(MAKE) --no-print-directory TOP_NUM_CORES=4 deodar_jtx-place-early > $(SIGNOFF_LOGS)/top_place.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory JTX_LANE_CORES=8 jtx_lane-final || failed="$$failed jtx_lane-final"; \
	step "lane sign-off beside the top's tree and routing"; \
	$(MAKE) --no-print-directory SIGNOFF_FLAGS=--record signoff-lane-run > $(SIGNOFF_LOGS)/signoff_lane.log 2>&1 & lane=$$!; \
	wait $$top || failed="$$failed deodar_jtx-place-early"; \
	tail -n 5 $(SIGNOFF_LOGS)/top_place.log; \
	$(MAKE) --no-print-directory TOP_NUM_CORES=8 jtx_lane-abstract deodar_jtx-finish-staged || \
	  failed="$$failed deodar_jtx-finish-staged"; \
	step "top ECO: lane offset trim, slew and hold on the routed top"; \
	$(MAKE) --no-print-directory TOP_NUM_CORES=8 deodar_jtx-eco-once deodar_jtx-finish-staged || \
	  failed="$$failed deodar_jtx-eco"; \
	step "top sign-off"; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff-top-run || failed="$$failed signoff-top-run"; \
	wait $$lane || failed="$$failed signoff-lane-run"; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_lane.log; \
	for step in $(SIGNOFF_STEPS); do \
	  step "$$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_OUT)/full_jtx_lane/*.log $(SIGNOFF_OUT)/full_deodar_jtx/*.log 2>/dev/null | tail -n 2; \
	echo "signoff: wall time $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ran"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The quick checks run first. Then the flow, the benches and the reset
# simulation run side by side as tracks, each step after the one before it in
# its track, and the first failing step stops every track. Each step's output
# goes to its own log, and the log of a failing step is printed.
CI_FIRST  := lock docs docs-selftest model-test
CI_TRACKS := layout bench_top rtl

CI_TRACK_layout     := jtx_lane-synth jtx_lane-floorplan jtx_lane-global-place jtx_lane-check \
                       check-floorplan-lane jtx_lane-early jtx_lane-place jtx_lane-abstract \
                       deodar_jtx-netlist deodar_jtx-early deodar_jtx-floorplan check-floorplan-top \
                       check-floorplan-selftest
# The top's mutants are drawn over every module, the lanes' included. The
# lane's own draw repeats the same bench for about 20 minutes more, so it is
# left to the sign-off run.
CI_TRACK_bench_top  := function-top mutants-top
CI_TRACK_rtl        := function-lane coverage-lane coverage-top reset-sim reset-sim-selftest \
                       injector-sim injector-sim-selftest \
                       mutant-proof mutant-proof-selftest bench-lane-cmd-selftest

CI_LOGS := $(CI_WORK)/ci_logs

# CI_KEEP_GOING=1 lets the other tracks finish after a failure, to time them
CI_KEEP_GOING ?=

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.log
	@set -m; \
	run_steps() { \
	  track=$$1; shift; \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    log=$(CI_LOGS)/$$step.log; \
	    if ! $(MAKE) --no-print-directory LANE_VIEW_STAGE=place $$step > $$log 2>&1; then \
	      tail -n 60 $$log; \
	      echo "ci: $$track: $$step FAILED after $$(( $$(date +%s) - start )) s, log $$log"; \
	      return 1; \
	    fi; \
	    verdict=$$(tail -n 1 $$log | grep -E "^(SIGNOFF|CHECK_FLOORPLAN|LOCK|OK|check_docs|jtx_lane-check)" | cut -c 1-120); \
	    echo "ci: $$track: $$step passed in $$(( $$(date +%s) - start )) s$${verdict:+, $$verdict}"; \
	  done; \
	}; \
	run_steps first $(CI_FIRST) || exit 1; \
	jobs=(); \
	$(foreach track,$(CI_TRACKS),run_steps $(track) $(CI_TRACK_$(track)) & jobs+=($$!);) \
	failed=0; \
	for job in "$${jobs[@]}"; do \
	  if ! wait -n; then \
	    failed=1; \
	    if [ -z "$(CI_KEEP_GOING)" ]; then \
	      for other in "$${jobs[@]}"; do kill -TERM -- -$$other 2>/dev/null; done; \
	      wait; \
	      break; \
	    fi; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

clean:
	rm -rf build/*
