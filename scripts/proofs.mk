# ==============================================================================
# proofs.mk
# Mutant proofs and the bench guard's self-test
# ==============================================================================

# The lane's surviving mutant, access_valid without its dclk reset, proved
# equivalent at the lane's outputs by k-induction on the RTL. The
# self-test proves a mutant that never takes a request held through the
# reset, which must fail with a counterexample at a lane port.
MUTANT_PROOF_WORK := $(ROOT)/build/mutant_proof

.PHONY: mutant-proof mutant-proof-selftest
mutant-proof:
	$(PYTHON) $(ROOT)/scripts/mutant_proof.py -r $(ROOT)/rtl -c $(ROOT)/tests/cases/mutant_access_valid.sed \
	  -o $(MUTANT_PROOF_WORK)/access_valid

mutant-proof-selftest:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@if $(PYTHON) $(ROOT)/scripts/mutant_proof.py -r $(ROOT)/rtl \
	    -c $(ROOT)/tests/cases/mutant_access_valid_selftest.sed -o $(MUTANT_PROOF_WORK)/selftest \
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
MUTANT_PROOF_MEMORY = $(PYTHON) $(ROOT)/scripts/mutant_proof.py -r $(ROOT)/rtl \
                      -s $(ROOT)/tests/cases/mutant_read_wait.sby -u top -k dclk -t 900

.PHONY: mutant-proof-memory mutant-proof-memory-selftest
mutant-proof-memory:
	$(MUTANT_PROOF_MEMORY) -c $(ROOT)/tests/cases/mutant_read_wait.sed -o $(MUTANT_PROOF_WORK)/read_wait

mutant-proof-memory-selftest:
	@mkdir -p $(MUTANT_PROOF_WORK)
	@if $(MUTANT_PROOF_MEMORY) -c $(ROOT)/tests/cases/mutant_read_wait_selftest.sed \
	    -o $(MUTANT_PROOF_WORK)/read_wait_selftest > $(MUTANT_PROOF_WORK)/read_wait_selftest.log 2>&1; then \
	  echo "mutant-proof-memory-selftest: access_rdata loaded a cycle late was proved equivalent"; exit 1; \
	fi
	@grep "^MUTANT PROOF FAIL.*counterexample, top output differs" $(MUTANT_PROOF_WORK)/read_wait_selftest.log | cut -c 1-200 || \
	  { cat $(MUTANT_PROOF_WORK)/read_wait_selftest.log; echo "mutant-proof-memory-selftest: no counterexample"; exit 1; }
	@echo "mutant-proof-memory-selftest: the mutant loading access_rdata a cycle late failed as expected"

# The top bench's reset_apb run requires LANE_CMD, a lane register held in
# lclk, to take 7 pclk cycles at one phase at least. The self-test builds the
# bench on two copies of the sources, one as they are and one with
# LANE_CMD decoded as a register held in dclk, and runs reset_apb on each.
# The first must pass with LANE_CMD at 7 cycles, and the second must fail
# with that guard's own message.
BENCH_GUARD_WORK  := $(ROOT)/build/bench_guard
BENCH_GUARD_CASE  := $(ROOT)/tests/cases/bench_lane_cmd_dclk.sed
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
bench-lane-cmd-selftest:
	@command -v verilator > /dev/null && command -v yosys > /dev/null || \
	  { echo "bench-lane-cmd-selftest: cannot run, verilator or yosys is not installed"; exit 1; }
	@test -e $(BENCH_GUARD_MACRO) && test -n "$(BENCH_GUARD_LIBS)" || \
	  { echo "bench-lane-cmd-selftest: cannot run, the kit's macro model or cell libraries are missing"; exit 1; }

# Sources
	rm -rf $(BENCH_GUARD_WORK)
	mkdir -p $(BENCH_GUARD_WORK)/plain $(BENCH_GUARD_WORK)/mutant
	cp -r $(ROOT)/rtl $(ROOT)/tb $(BENCH_GUARD_WORK)/plain/
	cp -r $(ROOT)/rtl $(ROOT)/tb $(BENCH_GUARD_WORK)/mutant/
	chmod -R u+w $(BENCH_GUARD_WORK)
	@target=$$(sed -n '1s/^# target: //p' $(BENCH_GUARD_CASE)); \
	test -n "$$target" && test -f $(BENCH_GUARD_WORK)/plain/$$target || \
	  { echo "bench-lane-cmd-selftest: $(BENCH_GUARD_CASE) names no file of the sources"; exit 1; }; \
	sed -f $(BENCH_GUARD_CASE) $(BENCH_GUARD_WORK)/plain/$$target > $(BENCH_GUARD_WORK)/mutant/$$target || exit 1; \
	if cmp -s $(BENCH_GUARD_WORK)/plain/$$target $(BENCH_GUARD_WORK)/mutant/$$target; then \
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
	for tree in plain mutant; do \
	  ( cd $(BENCH_GUARD_WORK)/$$tree && $(BENCH_GUARD_BUILD) ../cells.v ../clock_gate.v $(BENCH_GUARD_MACRO) \
	      $$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv) tb/deodar_jtx_tb_pkg.sv tb/deodar_jtx_tb.sv \
	      > build.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for tree in plain mutant; do \
	  test -x $(BENCH_GUARD_WORK)/$$tree/obj/bench || \
	    { tail -n 20 $(BENCH_GUARD_WORK)/$$tree/build.log; \
	      echo "bench-lane-cmd-selftest: cannot run, the $$tree bench did not build, see $(BENCH_GUARD_WORK)/$$tree/build.log"; \
	      exit 1; }; \
	done

# Runs. The bench reads its case files from tests/cases, so it runs from
# the checkout, and its exit status carries no verdict.
	@for tree in plain mutant; do \
	  cd $(ROOT) && $(BENCH_GUARD_RUN) > $(BENCH_GUARD_WORK)/$$tree/run.log 2>&1; \
	  grep -q "^BENCH \(PASS\|FAIL\)$$" $(BENCH_GUARD_WORK)/$$tree/run.log || \
	    { tail -n 20 $(BENCH_GUARD_WORK)/$$tree/run.log; \
	      echo "bench-lane-cmd-selftest: the $$tree run of reset_apb ended without a verdict, see $(BENCH_GUARD_WORK)/$$tree/run.log"; \
	      exit 1; }; \
	done

# Verdicts
	@grep -q "^BENCH PASS$$" $(BENCH_GUARD_WORK)/plain/run.log && \
	  grep -q -F "LANE_CMD took up to 7" $(BENCH_GUARD_WORK)/plain/run.log || \
	  { grep "ERROR" $(BENCH_GUARD_WORK)/plain/run.log | head -n 20; \
	    echo "bench-lane-cmd-selftest: reset_apb failed on the sources as they are, see $(BENCH_GUARD_WORK)/plain/run.log"; exit 1; }
	@echo "bench-lane-cmd-selftest: reset_apb passed on the sources as they are, LANE_CMD took up to 7 pclk cycles"
	@if grep -q "^BENCH PASS$$" $(BENCH_GUARD_WORK)/mutant/run.log; then \
	  echo "bench-lane-cmd-selftest: reset_apb accepted LANE_CMD held in dclk"; exit 1; \
	fi
	@grep -F "$(BENCH_GUARD_ERROR)" $(BENCH_GUARD_WORK)/mutant/run.log || \
	  { grep "ERROR" $(BENCH_GUARD_WORK)/mutant/run.log | head -n 20; \
	    echo "bench-lane-cmd-selftest: reset_apb failed without the LANE_CMD guard, see $(BENCH_GUARD_WORK)/mutant/run.log"; exit 1; }
	@echo "bench-lane-cmd-selftest: reset_apb with LANE_CMD held in dclk failed on the guard as expected"
