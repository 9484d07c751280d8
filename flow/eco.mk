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

# The lane's own synthesis settings on the patched RTL. Hierarchical
# synthesis keeps every module, so unchanged modules map as before.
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
