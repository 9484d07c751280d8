# ============================================================================
# handoff.mk
# Hand-off views for chip integration
# ============================================================================

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
PYTHON_EXE   ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed levels, the lane's views and the sign-off runs that judged the
# routed databases. The lane's views are built by the rules of
# flow/deodar_jtx.mk while they sit in its folder (LANE_ABSTRACT_DIR), and
# are taken as given from any other.
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_LANE_VIEWS   ?= $(LANE_ABSTRACT_DIR)
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/full_jtx_lane
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_ROOT)/build/signoff/full_deodar_jtx

# Applied constraints and the top's Liberty are timed on the database that
# each sign-off run exported and extracted: its SPEF escapes names that the
# flow's database spells otherwise (1,945 nets of L19 not found there)
HANDOFF_LANE_TIMED_ODB = $(HANDOFF_LANE_SIGNOFF)/layout/final.odb
HANDOFF_TOP_TIMED_ODB  = $(HANDOFF_TOP_SIGNOFF)/layout/final.odb

# Constraints of each level and mode, in constraints/, read in this order
HANDOFF_LANE_FUNC_SDC  ?= jtx_lane_func.sdc
HANDOFF_LANE_SHIFT_SDC ?= jtx_lane_shift.sdc
HANDOFF_TOP_FUNC_SDC   ?= deodar_jtx_func.sdc
HANDOFF_TOP_SHIFT_SDC  ?= deodar_jtx_shift.sdc

# The commit that the build started from. make signoff writes this record
# before its first step, and a hand-off made on its own writes it only where
# none exists, so a hand-off names the commit of the last full build. The
# manifest fails if any file outside runs/ differed from that commit at the
# start or differs from it at the hand-off.
HANDOFF_SOURCE ?= $(HANDOFF_ROOT)/build/handoff_source.json

HANDOFF_MEMORY_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_TECH       ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Outputs and sessions
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK    ?= $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 7200

HANDOFF_LANE := $(HANDOFF_DIR)/jtx_lane
HANDOFF_TOP  := $(HANDOFF_DIR)/deodar_jtx

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# The lane's constraints move its pin arrivals with the corner, so they are
# applied at each corner. The top's name no corner and are applied at the
# slow one.
HANDOFF_LANE_SDC_CORNERS ?= slow typical fast
HANDOFF_TOP_SDC_CORNERS  ?= slow

# Every Liberty flavour that either level uses, as the platform lists them.
# MAKEFLAGS is cleared so that the inner make takes no job slots.
HANDOFF_FLAVOURS        := LVT RVT SLVT
HANDOFF_KIT_TAG_slow    := WC
HANDOFF_KIT_TAG_typical := TC
HANDOFF_KIT_TAG_fast    := BC
handoff_kit_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/jtx_lane/config.mk ASAP7_USE_VT="$(HANDOFF_FLAVOURS)" \
                     print-$(1)_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

# $(1) LANE or TOP, $(2) mode
handoff_sdc = $(addprefix $(HANDOFF_ROOT)/constraints/,$(HANDOFF_$(1)_$(if $(filter func,$(2)),FUNC,SHIFT)_SDC))

handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
handoff_join   = $(subst $(handoff_space),+,$(strip $(1)))

# ----------------------------------------------------------------------------
# Hand-off table
# ----------------------------------------------------------------------------

# One word a file: file|level|view|mode|corner|sources, with '-' for no mode
# or corner and '+' between sources. The table names the targets, gives the
# copies their sources and feeds the manifest.
HANDOFF_LANE_ENTRIES := \
  $(HANDOFF_LANE)/jtx_lane.gds|jtx_lane|gds|-|-|$(HANDOFF_LANE_RESULTS)/6_final.gds \
  $(HANDOFF_LANE)/jtx_lane.lef|jtx_lane|lef|-|-|$(HANDOFF_LANE_VIEWS)/jtx_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_LANE)/jtx_lane_func_$(corner).lib|jtx_lane|liberty|func|$(corner)|$(HANDOFF_LANE_VIEWS)/jtx_lane_$(corner).lib \
    $(HANDOFF_LANE)/jtx_lane_shift_$(corner).lib|jtx_lane|liberty|shift|$(corner)|$(HANDOFF_LANE_VIEWS)/jtx_lane_shift_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/jtx_lane_$(corner).spef|jtx_lane|spef|-|$(corner)|-) \
  $(HANDOFF_LANE)/jtx_lane.v|jtx_lane|netlist|-|-|$(HANDOFF_LANE_RESULTS)/6_final.odb \
  $(HANDOFF_LANE)/jtx_lane_pg.v|jtx_lane|netlist-pg|-|-|$(HANDOFF_LANE_RESULTS)/6_final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(foreach sdc,$(call handoff_sdc,LANE,$(mode)), \
    $(HANDOFF_LANE)/$(notdir $(sdc))|jtx_lane|sdc|$(mode)|-|$(sdc))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_LANE_SDC_CORNERS), \
    $(HANDOFF_LANE)/jtx_lane_$(mode)_$(corner)_applied.sdc|jtx_lane|sdc-applied|$(mode)|$(corner)|$(call handoff_join, \
      $(HANDOFF_LANE_TIMED_ODB) $(HANDOFF_LANE)/jtx_lane_$(corner).spef $(call handoff_sdc,LANE,$(mode)))))

HANDOFF_TOP_ENTRIES := \
  $(HANDOFF_TOP)/deodar_jtx.gds|deodar_jtx|gds|-|-|$(HANDOFF_TOP_RESULTS)/6_final.gds \
  $(HANDOFF_TOP)/deodar_jtx.lef|deodar_jtx|lef|-|-|$(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_TOP)/deodar_jtx_$(mode)_$(corner).lib|deodar_jtx|liberty|$(mode)|$(corner)|$(call handoff_join, \
      $(HANDOFF_TOP_TIMED_ODB) $(HANDOFF_TOP)/deodar_jtx_$(corner).spef \
      $(HANDOFF_LANE)/jtx_lane_$(mode)_$(corner).lib $(call handoff_sdc,TOP,$(mode))))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/deodar_jtx_$(corner).spef|deodar_jtx|spef|-|$(corner)|-) \
  $(HANDOFF_TOP)/deodar_jtx.v|deodar_jtx|netlist|-|-|$(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(HANDOFF_TOP)/deodar_jtx_pg.v|deodar_jtx|netlist-pg|-|-|$(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(foreach sdc,$(call handoff_sdc,TOP,$(mode)), \
    $(HANDOFF_TOP)/$(notdir $(sdc))|deodar_jtx|sdc|$(mode)|-|$(sdc))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TOP_SDC_CORNERS), \
    $(HANDOFF_TOP)/deodar_jtx_$(mode)_$(corner)_applied.sdc|deodar_jtx|sdc-applied|$(mode)|$(corner)|$(call handoff_join, \
      $(HANDOFF_TOP_TIMED_ODB) $(HANDOFF_TOP)/deodar_jtx_$(corner).spef \
      $(HANDOFF_LANE)/jtx_lane_$(mode)_$(corner).lib $(call handoff_sdc,TOP,$(mode)))))

handoff_field = $(word $(2),$(subst |, ,$(1)))

# Levels of this hand-off
HANDOFF_LEVELS  ?= jtx_lane deodar_jtx
handoff_entries  = $(HANDOFF_LANE_ENTRIES) $(if $(filter deodar_jtx,$(HANDOFF_LEVELS)),$(HANDOFF_TOP_ENTRIES))
handoff_records  = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/records/$(level).json)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-lane handoff-source handoff-inputs handoff-files handoff-manifest handoff-check handoff-selftest

# Every hand-off starts empty, so that no file of an earlier one is left
# beside the new ones. The inputs are checked first, all at once.
handoff: HANDOFF_LEVELS = jtx_lane deodar_jtx
handoff-lane: HANDOFF_LEVELS = jtx_lane

handoff handoff-lane:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/records $(HANDOFF_WORK)/liberty_*.list
	@test -f $(HANDOFF_SOURCE) || $(MAKE) --no-print-directory handoff-source
	@$(MAKE) --no-print-directory HANDOFF_LEVELS="$(HANDOFF_LEVELS)" handoff-inputs
	@$(MAKE) --no-print-directory HANDOFF_LEVELS="$(HANDOFF_LEVELS)" handoff-files
	@$(MAKE) --no-print-directory HANDOFF_LEVELS="$(HANDOFF_LEVELS)" handoff-manifest
	@$(MAKE) --no-print-directory HANDOFF_LEVELS="$(HANDOFF_LEVELS)" handoff-check
	@echo "$@: $(HANDOFF_LEVELS) handed off in $(HANDOFF_DIR), listed in MANIFEST.tsv"

# The lane's views count as inputs only where no rule builds them
HANDOFF_LANE_VIEW_FILES = $(HANDOFF_LANE_VIEWS)/jtx_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/jtx_lane_$(corner).lib $(HANDOFF_LANE_VIEWS)/jtx_lane_shift_$(corner).lib)

handoff_inputs_jtx_lane = $(HANDOFF_LANE_RESULTS)/6_final.odb $(HANDOFF_LANE_RESULTS)/6_final.gds \
  $(HANDOFF_LANE_SIGNOFF)/report.json $(HANDOFF_LANE_TIMED_ODB) $(call handoff_sdc,LANE,func) $(call handoff_sdc,LANE,shift) \
  $(if $(filter $(abspath $(HANDOFF_LANE_VIEWS)),$(abspath $(LANE_ABSTRACT_DIR))),,$(HANDOFF_LANE_VIEW_FILES))
handoff_inputs_deodar_jtx = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds \
  $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TOP_TIMED_ODB) $(call handoff_sdc,TOP,func) $(call handoff_sdc,TOP,shift)

handoff-source:
	@mkdir -p $(dir $(HANDOFF_SOURCE))
	@rm -f $(HANDOFF_SOURCE)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py source --out $(HANDOFF_SOURCE)

handoff-inputs:
	@missing=0; \
	for path in $(HANDOFF_TECH) $(HANDOFF_MEMORY_LIB) $(foreach level,$(HANDOFF_LEVELS),$(handoff_inputs_$(level))); do \
	  if [ ! -f $$path ]; then \
	    case $$path in \
	      */report.json) echo "handoff: no sign-off run in $$(dirname $$path): it has no report.json";; \
	      *) echo "handoff: input $$path does not exist";; \
	    esac; \
	    missing=1; \
	  fi; \
	done; \
	$(PYTHON_EXE) -c "import klayout.db" 2>/dev/null || { echo "handoff: $(PYTHON_EXE) has no klayout module"; missing=1; }; \
	$(if $(and $(filter jtx_lane,$(HANDOFF_LEVELS)),$(filter $(abspath $(HANDOFF_LANE_VIEWS)),$(abspath $(LANE_ABSTRACT_DIR))), \
	  $(filter-out $(abspath $(HANDOFF_LANE_RESULTS)/6_final.odb),$(abspath $(LANE_PLACED_ODB)))), \
	  echo "handoff: the lane's views would be made from $(LANE_PLACED_ODB) and not from $(HANDOFF_LANE_RESULTS)/6_final.odb; set LANE_RESULTS instead"; missing=1;) \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL, the inputs above are missing or do not match"; exit 1; fi
	@echo "handoff: the inputs of $(HANDOFF_LEVELS) are present"

handoff-files: $(foreach entry,$(handoff_entries),$(call handoff_field,$(entry),1))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# GDS and committed constraints of both levels, and the lane's own views
define handoff_copy_rule
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(foreach entry,$(HANDOFF_LANE_ENTRIES) $(HANDOFF_TOP_ENTRIES), \
  $(if $(filter gds sdc jtx_lane:lef jtx_lane:liberty,$(call handoff_field,$(entry),3) \
                                                 $(call handoff_field,$(entry),2):$(call handoff_field,$(entry),3)), \
    $(eval $(call handoff_copy_rule,$(call handoff_field,$(entry),1),$(call handoff_field,$(entry),6)))))

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The run must have judged the very database that is handed off.
# $(1) level, $(2) its hand-off folder, $(3) routed results, $(4) run folder.
define handoff_signoff_rule
$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).spef) $(HANDOFF_WORK)/records/$(1).json &: $(4)/report.json $(3)/6_final.odb
	@mkdir -p $(2) $(HANDOFF_WORK)/records
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py signoff --level $(1) --run $(4) \
	  --odb $(3)/6_final.odb --out-dir $(2) --record $(HANDOFF_WORK)/records/$(1).json
endef

$(eval $(call handoff_signoff_rule,jtx_lane,$(HANDOFF_LANE),$(HANDOFF_LANE_RESULTS),$(HANDOFF_LANE_SIGNOFF)))
$(eval $(call handoff_signoff_rule,deodar_jtx,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF)))

# ----------------------------------------------------------------------------
# Liberty lists
# ----------------------------------------------------------------------------

# The kit's files of one corner and the memory's, with ICG copies
$(HANDOFF_WORK)/liberty_%.list:
	@mkdir -p $(HANDOFF_WORK)/liberty
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py liberty --corner $* \
	  --libs "$(call handoff_kit_libs,$(HANDOFF_KIT_TAG_$*))" --extra $(HANDOFF_MEMORY_LIB) \
	  --work $(HANDOFF_WORK)/liberty/$* --list $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(1) log name, $(2) settings. The session ends on its verdict line, which
# is read back, so that a crash after the output fails too.
define handoff_session
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@env $(2) timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit $(HANDOFF_ROOT)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/$(1).log | grep -q "^HANDOFF_VIEWS PASS" || \
	  { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) has no verdict, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# Netlists
$(HANDOFF_LANE)/jtx_lane.v $(HANDOFF_LANE)/jtx_lane_pg.v &: $(HANDOFF_LANE_RESULTS)/6_final.odb
	$(call handoff_session,jtx_lane_netlist,HANDOFF_TASK=netlist HANDOFF_ODB=$< \
	  HANDOFF_OUTPUT=$(HANDOFF_LANE)/jtx_lane.v HANDOFF_OUTPUT_PG=$(HANDOFF_LANE)/jtx_lane_pg.v)

$(HANDOFF_TOP)/deodar_jtx.v $(HANDOFF_TOP)/deodar_jtx_pg.v &: $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(call handoff_session,deodar_jtx_netlist,HANDOFF_TASK=netlist HANDOFF_ODB=$< \
	  HANDOFF_OUTPUT=$(HANDOFF_TOP)/deodar_jtx.v HANDOFF_OUTPUT_PG=$(HANDOFF_TOP)/deodar_jtx_pg.v)

# The top's abstract
$(HANDOFF_TOP)/deodar_jtx.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(call handoff_session,deodar_jtx_lef,HANDOFF_TASK=lef HANDOFF_ODB=$< HANDOFF_OUTPUT=$@)

# Applied constraints, and the top's timing models, one mode and corner a
# session. The top reads the hand-off's lane view of the same mode and
# corner. $(1) mode, $(2) corner.
define handoff_lane_constraints_rule
$(HANDOFF_LANE)/jtx_lane_$(1)_$(2)_applied.sdc: $(HANDOFF_LANE_TIMED_ODB) $(HANDOFF_LANE)/jtx_lane_$(2).spef \
    $(HANDOFF_WORK)/liberty_$(2).list $(call handoff_sdc,LANE,$(1))
	$$(call handoff_session,jtx_lane_$(1)_$(2)_applied,HANDOFF_TASK=constraints HANDOFF_ODB=$(HANDOFF_LANE_TIMED_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_LANE)/jtx_lane_$(2).spef HANDOFF_LIB_LIST=$(HANDOFF_WORK)/liberty_$(2).list \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC="$(call handoff_sdc,LANE,$(1))" HANDOFF_OUTPUT=$$@)
endef

# $(1) task, $(2) output, $(3) mode, $(4) corner
define handoff_top_rule
$(2): $(HANDOFF_TOP_TIMED_ODB) $(HANDOFF_TOP)/deodar_jtx_$(4).spef $(HANDOFF_WORK)/liberty_$(4).list \
    $(HANDOFF_LANE)/jtx_lane_$(3)_$(4).lib $(call handoff_sdc,TOP,$(3))
	$$(call handoff_session,$$(basename $$(notdir $$@)),HANDOFF_TASK=$(1) HANDOFF_ODB=$(HANDOFF_TOP_TIMED_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/deodar_jtx_$(4).spef HANDOFF_LIB_LIST=$(HANDOFF_WORK)/liberty_$(4).list \
	  HANDOFF_EXTRA_LIBS=$(HANDOFF_LANE)/jtx_lane_$(3)_$(4).lib HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	  HANDOFF_SDC="$(call handoff_sdc,TOP,$(3))" HANDOFF_LIBRARY=deodar_jtx_$(if $(filter shift,$(3)),shift_)$(4) \
	  HANDOFF_CELL=deodar_jtx HANDOFF_OUTPUT=$$@)
endef

$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_LANE_SDC_CORNERS),$(eval $(call handoff_lane_constraints_rule,$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_TOP_SDC_CORNERS), \
    $(eval $(call handoff_top_rule,constraints,$(HANDOFF_TOP)/deodar_jtx_$(mode)_$(corner)_applied.sdc,$(mode),$(corner)))) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_top_rule,liberty,$(HANDOFF_TOP)/deodar_jtx_$(mode)_$(corner).lib,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

handoff-manifest: $(handoff_records)
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_manifest.py --handoff-dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/MANIFEST.tsv \
	  --source $(HANDOFF_SOURCE) $(foreach level,$(HANDOFF_LEVELS),--record $(level)=$(HANDOFF_WORK)/records/$(level).json) \
	  $(foreach entry,$(handoff_entries),'$(entry)') > $(HANDOFF_WORK)/manifest.log 2>&1 || true
	@cat $(HANDOFF_WORK)/manifest.log
	@grep -q "^HANDOFF_MANIFEST PASS" <(tail -n 1 $(HANDOFF_WORK)/manifest.log) || \
	  { echo "handoff-manifest: FAIL, see $(HANDOFF_WORK)/manifest.log"; exit 1; }

# ----------------------------------------------------------------------------
# LEF against GDS
# ----------------------------------------------------------------------------

HANDOFF_LEF_GDS = $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/handoff_lef_gds.py --cell jtx_lane --tech $(HANDOFF_TECH) --north-band M6

handoff-check: $(HANDOFF_LANE)/jtx_lane.lef $(HANDOFF_LANE)/jtx_lane.gds
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_LEF_GDS) --lef $(HANDOFF_LANE)/jtx_lane.lef --gds $(HANDOFF_LANE)/jtx_lane.gds \
	  > $(HANDOFF_WORK)/lef_gds.log 2>&1 || true
	@grep -v "^handoff_lef_gds: pin " $(HANDOFF_WORK)/lef_gds.log
	@grep -q "^HANDOFF_LEF_GDS PASS" <(tail -n 1 $(HANDOFF_WORK)/lef_gds.log) || \
	  { echo "handoff-check: FAIL, see $(HANDOFF_WORK)/lef_gds.log"; exit 1; }

# Damaged copies of the lane's LEF and GDS, each of which must fail with its
# own message, where the undamaged pair gives none of those messages: a pin
# moved off its edge, an M6 obstruction and an M6 shape in the north band, a
# wider outline, a statement that the parser does not know, and a GDS that
# does not exist. Then two sign-off runs that the hand-off must refuse: one
# made on another lane database, and one without the typical extraction.
# Last, a clone of this checkout is built upon: a changed figure in
# runs/signoff.csv must pass the manifest, and a changed constraint file must
# fail it, whether changed after the source record or before it.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_DAMAGE    = $(PYTHON_EXE) $(HANDOFF_ROOT)/tests/cases/handoff_lef_gds_damage.py

handoff-selftest: $(HANDOFF_LANE_VIEWS)/jtx_lane.lef $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.odb
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	$(HANDOFF_DAMAGE) move-pin $(HANDOFF_LANE_VIEWS)/jtx_lane.lef $(HANDOFF_SELFTEST)/moved_pin.lef "scan_in[0]"
	$(HANDOFF_DAMAGE) band-obstruction $(HANDOFF_LANE_VIEWS)/jtx_lane.lef $(HANDOFF_SELFTEST)/band_obstruction.lef M6
	$(HANDOFF_DAMAGE) wider $(HANDOFF_LANE_VIEWS)/jtx_lane.lef $(HANDOFF_SELFTEST)/wider.lef
	$(HANDOFF_DAMAGE) unparsed $(HANDOFF_LANE_VIEWS)/jtx_lane.lef $(HANDOFF_SELFTEST)/unparsed.lef
	$(HANDOFF_DAMAGE) band-shape $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_SELFTEST)/band_shape.gds jtx_lane:60/0
	@lef=$(HANDOFF_LANE_VIEWS)/jtx_lane.lef; gds=$(HANDOFF_LANE_RESULTS)/6_final.gds; \
	clean=$(HANDOFF_SELFTEST)/clean.log; \
	$(HANDOFF_LEF_GDS) --lef $$lef --gds $$gds > $$clean 2>&1; \
	echo "handoff-selftest: the undamaged pair gives: $$(tail -n 1 $$clean)"; \
	expect() { \
	  name=$$1; log=$(HANDOFF_SELFTEST)/$$name.log; shift; \
	  if $(HANDOFF_LEF_GDS) --lef $$case_lef --gds $$case_gds > $$log 2>&1; then \
	    echo "handoff-selftest: $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep -q "^HANDOFF_LEF_GDS FAIL" <(tail -n 1 $$log) || \
	    { cat $$log; echo "handoff-selftest: $$log has no FAIL verdict"; exit 1; }; \
	  for message in "$$@"; do \
	    grep -qF -- "$$message" <(grep "^handoff_lef_gds: FAIL" $$log) || \
	      { grep "FAIL" $$log; echo "handoff-selftest: $$log lacks '$$message'"; exit 1; }; \
	    if grep -qF -- "$$message" <(grep "^handoff_lef_gds: FAIL" $$clean); then \
	      echo "handoff-selftest: the undamaged pair gives '$$message' too, see $$clean"; exit 1; \
	    fi; \
	    echo "handoff-selftest: $$name failed as expected: $$message"; \
	  done; \
	}; \
	case_lef=$(HANDOFF_SELFTEST)/moved_pin.lef; case_gds=$$gds; \
	expect moved_pin "pin scan_in[0]: lies on no edge in the LEF" "in the LEF has no GDS pin shape"; \
	case_lef=$(HANDOFF_SELFTEST)/band_obstruction.lef; case_gds=$$gds; \
	expect band_obstruction "M6 obstruction in the north band of the LEF"; \
	case_lef=$(HANDOFF_SELFTEST)/wider.lef; case_gds=$$gds; \
	expect wider "outline: the LEF gives"; \
	case_lef=$(HANDOFF_SELFTEST)/unparsed.lef; case_gds=$$gds; \
	expect unparsed "cannot run:" "is not parsed: 'ROUTING_HINT NORTH ;'"; \
	case_lef=$$lef; case_gds=$(HANDOFF_SELFTEST)/band_shape.gds; \
	expect band_shape "M6 shapes in the north band of the GDS" "GDS M6: 1 shapes outside the LEF's obstructions and pins"; \
	case_lef=$$lef; case_gds=$(HANDOFF_SELFTEST)/missing.gds; \
	expect missing_gds "cannot run: GDS $(HANDOFF_SELFTEST)/missing.gds does not exist"
	@odb=$$(realpath -s --relative-to=$(HANDOFF_ROOT) $(HANDOFF_LANE_RESULTS)/6_final.odb); \
	digest=$$(sha256sum $(HANDOFF_LANE_RESULTS)/6_final.odb | cut -d ' ' -f 1); \
	for run in other_database no_typical; do \
	  mkdir -p $(HANDOFF_SELFTEST)/$$run/parasitics; \
	  for corner in SS TT FF; do printf '*SPEF "ieee 1481-1999"\n*DESIGN "jtx_lane"\n' > $(HANDOFF_SELFTEST)/$$run/parasitics/$$corner.spef; done; \
	done; \
	printf '{"name": "jtx_lane", "verdict": "PASS", "checks": {}, "inputs": {"%s": "%s"}}\n' $$odb 0 \
	  > $(HANDOFF_SELFTEST)/other_database/report.json; \
	printf '{"name": "jtx_lane", "verdict": "PASS", "checks": {}, "inputs": {"%s": "%s"}}\n' $$odb $$digest \
	  > $(HANDOFF_SELFTEST)/no_typical/report.json; \
	rm $(HANDOFF_SELFTEST)/no_typical/parasitics/TT.spef; \
	for run in other_database:"was made on another $$odb" no_typical:"has 0 SPEF files for the typical corner"; do \
	  name=$${run%%:*}; message=$${run#*:}; log=$(HANDOFF_SELFTEST)/$$name.log; \
	  if $(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py signoff --level jtx_lane --run $(HANDOFF_SELFTEST)/$$name \
	      --odb $(HANDOFF_LANE_RESULTS)/6_final.odb --out-dir $(HANDOFF_SELFTEST)/$$name/copies \
	      --record $(HANDOFF_SELFTEST)/$$name/record.json > $$log 2>&1; then \
	    echo "handoff-selftest: the run $$name was accepted, see $$log"; exit 1; \
	  fi; \
	  grep -qF -- "$$message" <(grep "^handoff_inputs: FAIL cannot run:" $$log) || \
	    { cat $$log; echo "handoff-selftest: $$log lacks '$$message'"; exit 1; }; \
	  echo "handoff-selftest: the run $$name was refused as expected: $$message"; \
	done
	@tree=$(HANDOFF_SELFTEST)/tree; views=$(HANDOFF_SELFTEST)/tree_handoff; \
	git clone -q $(HANDOFF_ROOT) $$tree || { echo "handoff-selftest: $(HANDOFF_ROOT) cannot be cloned"; exit 1; }; \
	mkdir -p $$views/jtx_lane; \
	cp $$tree/constraints/jtx_lane_func.sdc $$views/jtx_lane; \
	printf '{"run": "build/signoff/full_jtx_lane", "verdict": "SIGNOFF PASS jtx_lane"}\n' > $(HANDOFF_SELFTEST)/tree_run.json; \
	capture() { \
	  $(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py source --tree $$tree --out $(HANDOFF_SELFTEST)/$$1.json \
	    > $(HANDOFF_SELFTEST)/$$1.log 2>&1; \
	}; \
	manifest() { \
	  log=$(HANDOFF_SELFTEST)/$$1.log; \
	  $(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_manifest.py --handoff-dir $$views --out $$views/MANIFEST.tsv \
	    --source $(HANDOFF_SELFTEST)/$$2.json --tree $$tree --record jtx_lane=$(HANDOFF_SELFTEST)/tree_run.json \
	    "$$views/jtx_lane/jtx_lane_func.sdc|jtx_lane|sdc|func|-|$$tree/constraints/jtx_lane_func.sdc" > $$log 2>&1; \
	}; \
	refused() { \
	  log=$(HANDOFF_SELFTEST)/$$1.log; \
	  if manifest $$1 $$2; then echo "handoff-selftest: the manifest of $$1 passed, see $$log"; exit 1; fi; \
	  grep -q "^HANDOFF_MANIFEST FAIL" <(tail -n 1 $$log) || \
	    { cat $$log; echo "handoff-selftest: $$log has no FAIL verdict"; exit 1; }; \
	  grep -qF -- "$$3" <(grep "^handoff_manifest: FAIL cannot run:" $$log) || \
	    { cat $$log; echo "handoff-selftest: $$log lacks '$$3'"; exit 1; }; \
	  echo "handoff-selftest: the manifest of $$1 failed as expected: $$3"; \
	}; \
	capture source_clean || { cat $(HANDOFF_SELFTEST)/source_clean.log; echo "handoff-selftest: the clone is not clean"; exit 1; }; \
	sed -i '$$s/,[^,]*$$/,-1/' $$tree/runs/signoff.csv; \
	! git -C $$tree diff --quiet -- runs/signoff.csv || { echo "handoff-selftest: no figure of runs/signoff.csv was changed"; exit 1; }; \
	manifest record_changed source_clean || \
	  { cat $(HANDOFF_SELFTEST)/record_changed.log; echo "handoff-selftest: a changed figure in runs/signoff.csv failed the manifest"; exit 1; }; \
	echo "handoff-selftest: the manifest of record_changed passed: $$(git -C $$tree diff --name-only | paste -sd ' ')"; \
	echo "set_max_fanout 24 [current_design]" >> $$tree/constraints/jtx_lane_func.sdc; \
	refused design_changed_later source_clean "which the build started from: constraints/jtx_lane_func.sdc"; \
	if capture source_changed; then echo "handoff-selftest: a changed tree was recorded without a failure"; exit 1; fi; \
	refused design_changed_at_start source_changed "when the build started: constraints/jtx_lane_func.sdc"
	@echo "handoff-selftest: every damaged copy, run and tree failed as expected"
