# ============================================================================
# eco_rtl.mk
# Patched RTL copy and its top-level synthesis
# ============================================================================

ECO_PATCHES     := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_RTL         := $(ECO_WORK)/rtl
ECO_RTL_STAMP   := $(ECO_RTL)/patches_applied.txt
ECO_RTL_SOURCES := $(shell find $(ECO_ROOT)/rtl -type f)

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

# The frozen rtl/ is only read. The copy is made in a staging folder and
# moved into place once every patch has applied, so a failed patch leaves no
# copy behind. Fuzz is off, so that a patch whose context has moved fails
# rather than landing on the wrong lines.
$(ECO_RTL_STAMP): $(ECO_RTL_SOURCES) $(ECO_PATCHES)
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: no patch in eco/"; exit 1; }
	rm -rf $(ECO_RTL) $(ECO_WORK)/rtl_staging
	mkdir -p $(ECO_WORK)/rtl_staging
	cp -rp $(ECO_ROOT)/rtl $(ECO_WORK)/rtl_staging/rtl
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-rtl: applying $$(basename $$patch)"; \
	  patch -d $(ECO_WORK)/rtl_staging -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || \
	    { echo "eco-rtl: $$patch does not apply"; exit 1; }; \
	  basename $$patch >> $(ECO_WORK)/rtl_staging/rtl/$(notdir $(ECO_RTL_STAMP)); \
	done
	mv $(ECO_WORK)/rtl_staging/rtl $(ECO_RTL)
	rmdir $(ECO_WORK)/rtl_staging

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

# The top flow's own command, with the sources, work folder and variant
# replaced. The later assignments on the command line win.
ECO_SYNTH_VARIANT := eco_synth
ECO_SYNTH_RESULTS := $(ECO_WORK)/results/asap7/deodar_jtx/$(ECO_SYNTH_VARIANT)
ECO_SYNTH_CORES   ?= $(TOP_NUM_CORES)
ECO_VERILOG_FILES  = $(sort $(wildcard $(ECO_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_RTL)/top/*.sv))

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_RTL_STAMP) $(LANE_ABSTRACT_DIR)/jtx_lane_slow.lib
	$(top_flow) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) NUM_CORES=$(ECO_SYNTH_CORES) \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" $@

.PHONY: deodar_jtx-eco-synth
deodar_jtx-eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v
