# ==============================================================================
# eco.mk
# Release 1.2 line polarity ECO targets
# ==============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_SRC     := $(ECO_ROOT)/build/eco/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_TREES   := rtl tb model tests

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen sources are copied under build/ and patched there. rtl/, tb/
# and model/ are never edited in place, so that release 1.1 rebuilds from
# them. The copy is made again whenever a patch or a source differs from the
# one it was made from.
ECO_SOURCE_SUM := $(ECO_ROOT)/build/eco/sources.sha256

.PHONY: eco-sources
eco-sources:
	@mkdir -p $(ECO_ROOT)/build/eco
	@cd $(ECO_ROOT) && find $(ECO_TREES) eco -type f | LC_ALL=C sort | xargs sha256sum > $(ECO_SOURCE_SUM).new
	@if [ -e $(ECO_SRC)/.applied ] && cmp -s $(ECO_SOURCE_SUM).new $(ECO_SOURCE_SUM); then \
	  echo "eco-sources: patched copy up to date"; \
	else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cd $(ECO_ROOT) && cp -r $(ECO_TREES) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -N -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || \
	      { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	    echo "eco-sources: applied $$(basename $$patch)"; \
	  done && \
	  mv $(ECO_SOURCE_SUM).new $(ECO_SOURCE_SUM) && touch $(ECO_SRC)/.applied; \
	fi

# ------------------------------------------------------------------------------
# Patched lane synthesis
# ------------------------------------------------------------------------------

# The lane's own synthesis settings on the patched RTL. Its gate names
# differ from release 1.1's, so the ECO compares the two by function.
JTX_LANE_ECO_SYNTH_WORK    := $(ECO_ROOT)/build/flow/jtx_lane_eco_synth
JTX_LANE_ECO_SYNTH_RESULTS := $(JTX_LANE_ECO_SYNTH_WORK)/results/asap7/jtx_lane/base

.PHONY: jtx_lane-eco-synth
jtx_lane-eco-synth: eco-sources
	@if [ ! -e $(JTX_LANE_ECO_SYNTH_RESULTS)/1_2_yosys.v ] || \
	    [ -n "$$(find $(ECO_SRC)/.applied -newer $(JTX_LANE_ECO_SYNTH_RESULTS)/1_2_yosys.v)" ]; then \
	  rm -rf $(JTX_LANE_ECO_SYNTH_WORK); \
	  TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(JTX_LANE_CONFIG) \
	    WORK_HOME=$(JTX_LANE_ECO_SYNTH_WORK) NUM_CORES=$(JTX_LANE_CORES) DONT_USE_CELLS="$(JTX_LANE_DONT_USE)" \
	    LANE_RTL="$$(ls $(ECO_SRC)/rtl/lane/*.sv | tr '\n' ' ')" $(JTX_LANE_ECO_SYNTH_RESULTS)/1_2_yosys.v; \
	fi

# ------------------------------------------------------------------------------
# ECO on the routed lane
# ------------------------------------------------------------------------------

# Both netlists are flattened by Yosys with '/' between levels, as the
# database names its cells, and compared by eco_patch.py, whose plan the ECO
# session applies to release 1.1's routed lane (flow/jtx_lane/eco.tcl). As
# in the top's ECO, a session that the router stops with DRT-1231 runs again
# with the named pins' nets rerouted (flow/deodar_jtx/eco_route.tcl).
JTX_LANE_ECO_WORK    := $(ECO_ROOT)/build/flow/jtx_lane_eco
JTX_LANE_ECO_RESULTS := $(JTX_LANE_ECO_WORK)/results/asap7/jtx_lane/base
JTX_LANE_ECO_LOGS    := $(JTX_LANE_ECO_WORK)/logs/asap7/jtx_lane/base
JTX_LANE_ECO_PATCH   := $(ECO_ROOT)/build/eco/lane_patch
ECO_CELL_LIBS         = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)

JTX_LANE_ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(JTX_LANE_CONFIG) WORK_HOME=$(JTX_LANE_ECO_WORK) \
                    NUM_CORES=$(JTX_LANE_CORES) DONT_USE_CELLS="$(JTX_LANE_DONT_USE)"

.PHONY: jtx_lane-eco-plan jtx_lane-eco
jtx_lane-eco-plan: jtx_lane-eco-synth
	mkdir -p $(JTX_LANE_ECO_PATCH)
	yosys -q -p "$(foreach lib,$(ECO_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(JTX_LANE_ECO_SYNTH_RESULTS)/1_2_yosys.v; hierarchy -top jtx_lane; \
	  setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $(JTX_LANE_ECO_PATCH)/patched.json"
	yosys -q -p "$(foreach lib,$(ECO_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(JTX_LANE_RESULTS)/6_final.v; hierarchy -top jtx_lane; write_json $(JTX_LANE_ECO_PATCH)/routed.json"
	$(PYTHON) $(ECO_ROOT)/flow/jtx_lane/eco_patch.py $(JTX_LANE_ECO_PATCH)/patched.json $(JTX_LANE_ECO_PATCH)/routed.json \
	  $(JTX_LANE_ECO_PATCH)/plan.tcl $(JTX_LANE_ECO_PATCH)/report.txt $(ECO_CELL_LIBS)

jtx_lane-eco: jtx_lane-eco-plan
	rm -rf $(JTX_LANE_ECO_WORK)
	mkdir -p $(JTX_LANE_ECO_RESULTS) $(JTX_LANE_ECO_LOGS)
	cp $(JTX_LANE_RESULTS)/6_final.odb $(JTX_LANE_ECO_RESULTS)/6_0_eco_start.odb
	cp $(JTX_LANE_RESULTS)/6_final.sdc $(JTX_LANE_ECO_RESULTS)/6_0_eco_start.sdc
	cp $(JTX_LANE_RESULTS)/5_route.sdc $(JTX_LANE_RESULTS)/6_1_fill.sdc $(JTX_LANE_ECO_RESULTS)/
	@try=1; \
	while :; do \
	  log=$(JTX_LANE_ECO_LOGS)/6_1_eco_$$try.log; \
	  $(JTX_LANE_ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/jtx_lane/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_$$try \
	    ECO_PLAN=$(JTX_LANE_ECO_PATCH)/plan.tcl PROJECT_ROOT=$(ECO_ROOT) > /dev/null; \
	  if [ -e $(JTX_LANE_ECO_RESULTS)/6_1_fill.odb ]; then \
	    grep "FLW-099\|FLW-097" $$log | cut -c 1-200; break; \
	  fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ] || [ $$try -ge $(TOP_ECO_TRIES) ]; then \
	    tail -n 30 $$log; echo "jtx_lane-eco: the ECO session failed on try $$try"; exit 1; \
	  fi; \
	  echo "jtx_lane-eco: try $$try stopped on pins without access point: $$(printf '%s' "$$pins" | tr '\n' ' ')"; \
	  printf '%s\n' "$$pins" >> $(JTX_LANE_ECO_RESULTS)/eco_no_access.txt; \
	  try=$$((try + 1)); \
	done
	$(call wire_end_patches,$(JTX_LANE_ECO_RESULTS),$(JTX_LANE_ECO_LOGS))
	$(JTX_LANE_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# The ECO'd netlist against the patched one, register by register: every
# next state must agree. The self-test gives it release 1.1's routed lane,
# which lacks the change and must fail.
ECO_CHECK_WORK := $(ECO_ROOT)/build/eco/check

define eco_netlist_json
	yosys -q -p "$(foreach lib,$(ECO_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(1); hierarchy -top jtx_lane; write_json $(2)"
endef

.PHONY: jtx_lane-eco-check jtx_lane-eco-check-selftest
jtx_lane-eco-check:
	mkdir -p $(ECO_CHECK_WORK)
	$(call eco_netlist_json,$(JTX_LANE_ECO_RESULTS)/6_final.v,$(ECO_CHECK_WORK)/eco.json)
	$(PYTHON) $(ECO_ROOT)/flow/jtx_lane/eco_patch.py --check $(JTX_LANE_ECO_PATCH)/patched.json \
	  $(ECO_CHECK_WORK)/eco.json $(ECO_CELL_LIBS) > $(ECO_CHECK_WORK)/check.log 2>&1 || true
	$(call checks_verdict,ECO CHECK,$(ECO_CHECK_WORK)/check.log)

jtx_lane-eco-check-selftest:
	mkdir -p $(ECO_CHECK_WORK)
	@if $(PYTHON) $(ECO_ROOT)/flow/jtx_lane/eco_patch.py --check $(JTX_LANE_ECO_PATCH)/patched.json \
	    $(JTX_LANE_ECO_PATCH)/routed.json $(ECO_CELL_LIBS) > $(ECO_CHECK_WORK)/selftest.log 2>&1; then \
	  echo "jtx_lane-eco-check-selftest: release 1.1's lane was accepted"; exit 1; \
	fi
	@tail -n 1 $(ECO_CHECK_WORK)/selftest.log | grep "^ECO CHECK FAIL" || \
	  { cat $(ECO_CHECK_WORK)/selftest.log; echo "jtx_lane-eco-check-selftest: no verdict"; exit 1; }
	@echo "jtx_lane-eco-check-selftest: release 1.1's lane failed as expected"

# Clock-tree wires of the ECO'd lane against release 1.1's: every clock net
# whose pins the ECO did not change must keep its routing exactly. The table
# gives each clock net's extracted capacitance (the flow's extraction of
# both databases). The self-test moves one point of an unchanged dclk tree
# net in a copy of the ECO'd DEF, which must fail.
CLOCK_WIRES = $(PYTHON) $(ECO_ROOT)/scripts/clock_wires.py \
              --before $(JTX_LANE_RESULTS)/6_final.def --spef-before $(JTX_LANE_RESULTS)/6_final.spef \
              --spef-after $(JTX_LANE_ECO_RESULTS)/6_final.spef

.PHONY: jtx_lane-eco-clock-wires jtx_lane-eco-clock-wires-selftest
jtx_lane-eco-clock-wires:
	mkdir -p $(ECO_CHECK_WORK)
	$(CLOCK_WIRES) --after $(JTX_LANE_ECO_RESULTS)/6_final.def --csv $(ECO_CHECK_WORK)/clock_wires.csv \
	  > $(ECO_CHECK_WORK)/clock_wires.log 2>&1 || true
	$(call checks_verdict,CLOCK WIRES,$(ECO_CHECK_WORK)/clock_wires.log)

jtx_lane-eco-clock-wires-selftest:
	mkdir -p $(ECO_CHECK_WORK)
	$(PYTHON) $(ECO_ROOT)/tests/cases/clock_wire_damage.py $(JTX_LANE_ECO_RESULTS)/6_final.def \
	  $(ECO_CHECK_WORK)/clock_damaged.def clknet_2_2__leaf_dclk_regs
	@if $(CLOCK_WIRES) --after $(ECO_CHECK_WORK)/clock_damaged.def --csv $(ECO_CHECK_WORK)/clock_damaged.csv \
	    > $(ECO_CHECK_WORK)/clock_wires_selftest.log 2>&1; then \
	  echo "jtx_lane-eco-clock-wires-selftest: a moved clock wire was accepted"; exit 1; \
	fi
	@tail -n 1 $(ECO_CHECK_WORK)/clock_wires_selftest.log | grep "^CLOCK WIRES FAIL: 1 clock nets .* first clknet_2_2__leaf_dclk_regs;" || \
	  { cat $(ECO_CHECK_WORK)/clock_wires_selftest.log; echo "jtx_lane-eco-clock-wires-selftest: no verdict on the moved net"; exit 1; }
	@echo "jtx_lane-eco-clock-wires-selftest: the moved clock wire failed as expected"

# ------------------------------------------------------------------------------
# Views of the ECO'd lane and the top's ECO
# ------------------------------------------------------------------------------

# The lane's views are written from the ECO'd database as the base flow
# writes them, and its abstract must equal release 1.1's line for line. The
# top keeps release 1.1's routed and filled database: its final report (the
# final database, netlist and extraction) runs again on it with the ECO'd
# lane's views, and its GDS is merged with the ECO'd lane's. Nothing is
# placed or routed.
LANE_ECO_VIEWS := $(ECO_ROOT)/build/flow/lane_abstract_eco
TOP_ECO_WORK   := $(ECO_ROOT)/build/flow/deodar_jtx_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/deodar_jtx/base
TOP_BASE_RESULTS = $(ECO_ROOT)/build/flow/deodar_jtx/results/asap7/deodar_jtx/base

ECO_VIEW_VARS = LANE_RESULTS=$(JTX_LANE_ECO_RESULTS) LANE_ABSTRACT_DIR=$(LANE_ECO_VIEWS) TOP_WORK=$(TOP_ECO_WORK)

.PHONY: jtx_lane-eco-views deodar_jtx-eco-gds
jtx_lane-eco-views:
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) jtx_lane-abstract jtx_lane-shift-views
	diff <(grep -v "^#" $(ECO_ROOT)/build/flow/lane_abstract/jtx_lane.lef) <(grep -v "^#" $(LANE_ECO_VIEWS)/jtx_lane.lef) || \
	  { echo "jtx_lane-eco-views: the ECO'd lane's abstract differs from release 1.1's"; exit 1; }
	@echo "jtx_lane-eco-views: abstract unchanged"

deodar_jtx-eco-gds: jtx_lane-eco-views
	rm -rf $(TOP_ECO_WORK)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_WORK)/logs/asap7/deodar_jtx/base
	cp $(TOP_BASE_RESULTS)/1_2_yosys.v $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_BASE_RESULTS)/6_1_fill.odb \
	  $(TOP_BASE_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) TOP_NUM_CORES=$(TOP_NUM_CORES) $(LANE_ECO_VIEWS)/jtx_lane_merge.gds
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) TOP_NUM_CORES=$(TOP_NUM_CORES) \
	  deodar_jtx-do-6_final.sdc deodar_jtx-do-6_report deodar_jtx-do-gds
	@echo "deodar_jtx-eco-gds: the top's final report and GDS on the ECO'd lane"

# The top's final database after its ECO must be release 1.1's byte for
# byte. The self-test gives it release 1.1's routed database before fill,
# which must fail.
TOP_ECO_DATABASE ?= $(TOP_ECO_RESULTS)/6_final.odb

.PHONY: deodar_jtx-eco-database deodar_jtx-eco-database-selftest
deodar_jtx-eco-database:
	@test -e $(TOP_BASE_RESULTS)/6_final.odb && test -e $(TOP_ECO_DATABASE) || \
	  { echo "TOP ECO DATABASE FAIL: a database is missing"; exit 1; }
	@if cmp -s $(TOP_BASE_RESULTS)/6_final.odb $(TOP_ECO_DATABASE); then \
	  echo "TOP ECO DATABASE PASS: $(TOP_ECO_DATABASE) equals release 1.1's final database"; \
	else echo "TOP ECO DATABASE FAIL: $(TOP_ECO_DATABASE) differs from release 1.1's final database"; exit 1; fi

deodar_jtx-eco-database-selftest:
	@mkdir -p $(ECO_CHECK_WORK)
	@if $(MAKE) --no-print-directory TOP_ECO_DATABASE=$(TOP_BASE_RESULTS)/5_route.odb deodar_jtx-eco-database \
	    > $(ECO_CHECK_WORK)/database_selftest.log 2>&1; then \
	  echo "deodar_jtx-eco-database-selftest: the database before fill was accepted"; exit 1; fi
	@grep "^TOP ECO DATABASE FAIL" $(ECO_CHECK_WORK)/database_selftest.log || \
	  { cat $(ECO_CHECK_WORK)/database_selftest.log; echo "deodar_jtx-eco-database-selftest: no verdict"; exit 1; }
	@echo "deodar_jtx-eco-database-selftest: the database before fill failed as expected"

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-eco-run signoff-top-eco-run
signoff-lane-eco-run:
	$(SIGNOFF) signoff/jtx_lane_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco_jtx_lane

signoff-top-eco-run:
	$(SIGNOFF) signoff/deodar_jtx_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco_deodar_jtx

# The project's own scripts on the ECO'd lane and top: the same targets as
# for release 1.1, pointed at the ECO's databases, views and sign-off runs.
# The hand-off of release 1.2 is the ECO'd design's.
ECO_SCRIPT_VARS = $(ECO_VIEW_VARS) \
  CHECKS_LANE_RESULTS=$(JTX_LANE_ECO_RESULTS) CHECKS_TOP_RESULTS=$(TOP_ECO_RESULTS) \
  CHECKS_LANE_SIGNOFF=$(SIGNOFF_OUT)/eco_jtx_lane CHECKS_TOP_SIGNOFF=$(SIGNOFF_OUT)/eco_deodar_jtx \
  CHECKS_LANE_VIEWS=$(LANE_ECO_VIEWS) CHECKS_WORK=$(ECO_ROOT)/build/checks_eco \
  LANE_FINAL_RESULTS=$(JTX_LANE_ECO_RESULTS) TOP_FINAL_RESULTS=$(TOP_ECO_RESULTS) \
  FINAL_WORK=$(ECO_ROOT)/build/final_checks_eco \
  HANDOFF_LANE_SIGNOFF=$(SIGNOFF_OUT)/eco_jtx_lane HANDOFF_TOP_SIGNOFF=$(SIGNOFF_OUT)/eco_deodar_jtx \
  HANDOFF_WORK=$(ECO_ROOT)/build/handoff_work_eco

ECO_SCRIPT_STEPS := jtx_lane-eco-check jtx_lane-eco-check-selftest jtx_lane-eco-clock-wires \
                    jtx_lane-eco-clock-wires-selftest deodar_jtx-eco-database \
                    deodar_jtx-eco-database-selftest flat-timing hold-share layout-shares \
                    checks-selftest reset-sim-netlist reset-sim-netlist-selftest scan-shift-final \
                    well-taps well-taps-selftest handoff handoff-selftest

.PHONY: eco-scripts
eco-scripts:
	@failed=""; \
	for step in $(ECO_SCRIPT_STEPS); do \
	  echo "eco-scripts: $$step"; \
	  $(MAKE) --no-print-directory $(ECO_SCRIPT_VARS) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-scripts: failed:$$failed"; exit 1; fi; \
	echo "eco-scripts: every script passed"

# ------------------------------------------------------------------------------
# Patched testbench and model
# ------------------------------------------------------------------------------

# The ECO's sign-off configurations run the patched testbench on the patched
# RTL, with the line polarity runs added to each design's list
.PHONY: function-eco-top function-eco-lane function-eco model-test-eco

function-eco-top: eco-sources
	$(SIGNOFF) signoff/deodar_jtx_eco.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/bench_top_eco

function-eco-lane: eco-sources
	$(SIGNOFF) signoff/jtx_lane_eco.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/bench_lane_eco

function-eco: function-eco-top function-eco-lane

model-test-eco: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# The lane's surviving mutant, access_valid without its dclk reset, proved
# equivalent at the lane's outputs by k-induction on the patched RTL. The
# self-test proves a mutant that never takes a request held through the
# reset, which must fail with a counterexample at a lane port.
MUTANT_PROOF_WORK := $(ECO_ROOT)/build/mutant_proof

.PHONY: mutant-proof mutant-proof-selftest
mutant-proof: eco-sources
	$(PYTHON) $(ECO_ROOT)/scripts/mutant_proof.py -r $(ECO_SRC)/rtl -c $(ECO_ROOT)/tests/cases/mutant_access_valid.sed \
	  -o $(MUTANT_PROOF_WORK)/access_valid

mutant-proof-selftest: eco-sources
	@mkdir -p $(MUTANT_PROOF_WORK)
	@if $(PYTHON) $(ECO_ROOT)/scripts/mutant_proof.py -r $(ECO_SRC)/rtl \
	    -c $(ECO_ROOT)/tests/cases/mutant_access_valid_selftest.sed -o $(MUTANT_PROOF_WORK)/selftest \
	    > $(MUTANT_PROOF_WORK)/selftest.log 2>&1; then \
	  echo "mutant-proof-selftest: a request_armed without reset was proved equivalent"; exit 1; \
	fi
	@grep "^MUTANT PROOF FAIL.*counterexample, lane output differs" $(MUTANT_PROOF_WORK)/selftest.log | cut -c 1-160 || \
	  { cat $(MUTANT_PROOF_WORK)/selftest.log; echo "mutant-proof-selftest: no counterexample"; exit 1; }
	@echo "mutant-proof-selftest: the mutant without its request_armed reset failed as expected"

# The top's surviving mutant #97, the sample memory's extra read after an
# APB read, proved equivalent at the top's outputs in the same way. The APB
# unit, playback, sample memory and crossbar are kept, with a model of the
# macros' read port, and the rest is stood in. The self-test loads the APB
# read data a cycle late, which must fail with a counterexample at a top port.
MUTANT_PROOF_MEMORY = $(PYTHON) $(ECO_ROOT)/scripts/mutant_proof.py -r $(ECO_SRC)/rtl \
                      -s $(ECO_ROOT)/tests/cases/mutant_read_wait.sby -u top -k dclk -t 900

.PHONY: mutant-proof-memory mutant-proof-memory-selftest
mutant-proof-memory: eco-sources
	$(MUTANT_PROOF_MEMORY) -c $(ECO_ROOT)/tests/cases/mutant_read_wait.sed -o $(MUTANT_PROOF_WORK)/read_wait

mutant-proof-memory-selftest: eco-sources
	@mkdir -p $(MUTANT_PROOF_WORK)
	@if $(MUTANT_PROOF_MEMORY) -c $(ECO_ROOT)/tests/cases/mutant_read_wait_selftest.sed \
	    -o $(MUTANT_PROOF_WORK)/read_wait_selftest > $(MUTANT_PROOF_WORK)/read_wait_selftest.log 2>&1; then \
	  echo "mutant-proof-memory-selftest: access_rdata loaded a cycle late was proved equivalent"; exit 1; \
	fi
	@grep "^MUTANT PROOF FAIL.*counterexample, top output differs" $(MUTANT_PROOF_WORK)/read_wait_selftest.log | cut -c 1-200 || \
	  { cat $(MUTANT_PROOF_WORK)/read_wait_selftest.log; echo "mutant-proof-memory-selftest: no counterexample"; exit 1; }
	@echo "mutant-proof-memory-selftest: the mutant loading access_rdata a cycle late failed as expected"

# The top bench's reset_apb run requires LANE_CMD, a lane register held in
# lclk, to take 7 pclk cycles at one phase at least. The self-test builds the
# bench on two copies of the patched sources, one as patched and one with
# LANE_CMD decoded as a register held in dclk, and runs reset_apb on each.
# The first must pass with LANE_CMD at 7 cycles, and the second must fail
# with that guard's own message.
BENCH_GUARD_WORK  := $(ECO_ROOT)/build/eco/bench_guard
BENCH_GUARD_CASE  := $(ECO_ROOT)/tests/cases/bench_lane_cmd_dclk.sed
BENCH_GUARD_ERROR := ERROR LANE_CMD reads took at most 6 pclk cycles, so the timing of unused offsets went unchecked
BENCH_GUARD_MACRO  = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
BENCH_GUARD_LIBS   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_*.lib* \
                                $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*)

# Both benches build at once on two jobs each
BENCH_GUARD_BUILD = timeout 1200 verilator --binary --timing --timescale 1ns/1ps \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                    --verilate-jobs 1 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
                    --Mdir obj --top-module deodar_jtx_tb -o bench
BENCH_GUARD_RUN   = timeout 600 $(BENCH_GUARD_WORK)/$$tree/obj/bench +verilator+seed+1 +test=reset_apb +period_ns=0.8951

.PHONY: bench-lane-cmd-selftest
bench-lane-cmd-selftest: eco-sources
	@command -v verilator > /dev/null && command -v yosys > /dev/null || \
	  { echo "bench-lane-cmd-selftest: cannot run, verilator or yosys is not installed"; exit 1; }
	@test -e $(BENCH_GUARD_MACRO) && test -n "$(BENCH_GUARD_LIBS)" || \
	  { echo "bench-lane-cmd-selftest: cannot run, the kit's macro model or cell libraries are missing"; exit 1; }

# Sources
	rm -rf $(BENCH_GUARD_WORK)
	mkdir -p $(BENCH_GUARD_WORK)/patched $(BENCH_GUARD_WORK)/mutant
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(BENCH_GUARD_WORK)/patched/
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(BENCH_GUARD_WORK)/mutant/
	chmod -R u+w $(BENCH_GUARD_WORK)
	@target=$$(sed -n '1s/^# target: //p' $(BENCH_GUARD_CASE)); \
	test -n "$$target" && test -f $(BENCH_GUARD_WORK)/patched/$$target || \
	  { echo "bench-lane-cmd-selftest: $(BENCH_GUARD_CASE) names no file of the patched sources"; exit 1; }; \
	sed -f $(BENCH_GUARD_CASE) $(BENCH_GUARD_WORK)/patched/$$target > $(BENCH_GUARD_WORK)/mutant/$$target || exit 1; \
	if cmp -s $(BENCH_GUARD_WORK)/patched/$$target $(BENCH_GUARD_WORK)/mutant/$$target; then \
	  echo "bench-lane-cmd-selftest: $(BENCH_GUARD_CASE) leaves $$target unchanged"; exit 1; \
	fi; \
	echo "bench-lane-cmd-selftest: $$target edited by $$(basename $(BENCH_GUARD_CASE))"

# Cell models. Yosys can't read the clock gate's state table, so the RTL's
# one clock gate is written here as a latch that is open while CLK is low.
	yosys -q -l $(BENCH_GUARD_WORK)/cells.log \
	  -p "$(foreach lib,$(BENCH_GUARD_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(BENCH_GUARD_WORK)/cells.v"
	printf '%s\n' "module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);" "  output GCLK;" "  input ENA, SE, CLK;" \
	  "  reg enable;" "  always @* if (!CLK) enable = ENA | SE;" "  assign GCLK = CLK & enable;" "endmodule" \
	  > $(BENCH_GUARD_WORK)/clock_gate.v

# Build
	@pids=""; \
	for tree in patched mutant; do \
	  ( cd $(BENCH_GUARD_WORK)/$$tree && $(BENCH_GUARD_BUILD) ../cells.v ../clock_gate.v $(BENCH_GUARD_MACRO) \
	      $$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv) tb/deodar_jtx_tb_pkg.sv tb/deodar_jtx_tb.sv \
	      > build.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for tree in patched mutant; do \
	  test -x $(BENCH_GUARD_WORK)/$$tree/obj/bench || \
	    { tail -n 20 $(BENCH_GUARD_WORK)/$$tree/build.log; \
	      echo "bench-lane-cmd-selftest: cannot run, the $$tree bench did not build, see $(BENCH_GUARD_WORK)/$$tree/build.log"; \
	      exit 1; }; \
	done

# Runs. The bench reads its case files from tests/cases, so it runs from
# the checkout, and its exit status carries no verdict.
	@for tree in patched mutant; do \
	  cd $(ECO_ROOT) && $(BENCH_GUARD_RUN) > $(BENCH_GUARD_WORK)/$$tree/run.log 2>&1; \
	  grep -q "^BENCH \(PASS\|FAIL\)$$" $(BENCH_GUARD_WORK)/$$tree/run.log || \
	    { tail -n 20 $(BENCH_GUARD_WORK)/$$tree/run.log; \
	      echo "bench-lane-cmd-selftest: the $$tree run of reset_apb ended without a verdict, see $(BENCH_GUARD_WORK)/$$tree/run.log"; \
	      exit 1; }; \
	done

# Verdicts
	@grep -q "^BENCH PASS$$" $(BENCH_GUARD_WORK)/patched/run.log && \
	  grep -q -F "LANE_CMD took up to 7" $(BENCH_GUARD_WORK)/patched/run.log || \
	  { grep "ERROR" $(BENCH_GUARD_WORK)/patched/run.log | head -n 20; \
	    echo "bench-lane-cmd-selftest: reset_apb failed on the patched sources, see $(BENCH_GUARD_WORK)/patched/run.log"; exit 1; }
	@echo "bench-lane-cmd-selftest: reset_apb passed on the patched sources, LANE_CMD took up to 7 pclk cycles"
	@if grep -q "^BENCH PASS$$" $(BENCH_GUARD_WORK)/mutant/run.log; then \
	  echo "bench-lane-cmd-selftest: reset_apb accepted LANE_CMD held in dclk"; exit 1; \
	fi
	@grep -F "$(BENCH_GUARD_ERROR)" $(BENCH_GUARD_WORK)/mutant/run.log || \
	  { grep "ERROR" $(BENCH_GUARD_WORK)/mutant/run.log | head -n 20; \
	    echo "bench-lane-cmd-selftest: reset_apb failed without the LANE_CMD guard, see $(BENCH_GUARD_WORK)/mutant/run.log"; exit 1; }
	@echo "bench-lane-cmd-selftest: reset_apb with LANE_CMD held in dclk failed on the guard as expected"

# Picture of the ECO'd lane with the new cells marked, for the README
.PHONY: jtx_lane-eco-picture
jtx_lane-eco-picture:
	cd $(JTX_LANE_ECO_WORK) && JTX_CHECK_DB=$(JTX_LANE_ECO_RESULTS)/6_final.odb \
	  JTX_IMAGE=$(JTX_LANE_ECO_WORK)/jtx_lane_eco.png JTX_IMAGE_RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit $(ECO_ROOT)/flow/jtx_lane/eco_picture.tcl
	convert $(JTX_LANE_ECO_WORK)/jtx_lane_eco.png -resize 450x -strip -colors 16 PNG8:$(ECO_ROOT)/doc/figures/jtx_lane_eco.png
