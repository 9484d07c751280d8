# ============================================================================
# Makefile
# Deodar-JTX build, test and sign-off targets
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3

include flow/jtx_lane.mk
include flow/deodar_jtx.mk

.PHONY: all ci lock function function-lane function-top model-test model-cases \
        docs early check-floorplan place signoff clean

all: place

# ----------------------------------------------------------------------------
# Specification and model
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

model-cases:
	$(PYTHON) model/gen_cases.py tests/cases

docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------

lock:
	signoff lock

FUNCTION_CHECKS ?= lock,design,bench

function-top:
	signoff run signoff/deodar_jtx.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_deodar_jtx

function-lane:
	signoff run signoff/jtx_lane.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_jtx_lane

function: function-top function-lane

# ----------------------------------------------------------------------------
# Flow to placement and early checks
# ----------------------------------------------------------------------------

place: jtx_lane-place deodar_jtx-place

early: jtx_lane-early deodar_jtx-early

check-floorplan: jtx_lane-place deodar_jtx-place
	$(MAKE) deodar_jtx-check-floorplan

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: lock model-test docs function jtx_lane-ci deodar_jtx-early

clean:
	rm -rf build/*
