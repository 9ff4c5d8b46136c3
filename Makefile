# ----------------------------------------------------------------------
# Makefile   Build, test and sign-off of the meltwater block
# ----------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tests/bench.mk
include tests/unit/unit.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/meltwater.toml
SIGNOFF_DIR    := $(BUILD_DIR)/signoff_runs
PLACED_DEF     := $(FLOW_RESULTS)/3_place.def

# ======================================================================
# Model
# ======================================================================

# The model's own examples, then the committed cases against a fresh
# generation into the build folder.
.PHONY: model
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) tests/cases/gen_cases.py --out $(BUILD_DIR)/cases
	diff -rq $(BUILD_DIR)/cases tests/cases --exclude=README.rst --exclude=gen_cases.py

# ======================================================================
# Sign-off runs
# ======================================================================

# Each run empties its own folder, so every one has a folder of its own.
.PHONY: signoff-front signoff-mutants early signoff
signoff-front:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/front

signoff-mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/mutants

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full

# ======================================================================
# Test command (CI)
# ======================================================================

# Function, the layout through placement, its equivalence with the RTL,
# the early sign-off of its constraints and taps, and the floorplan check.
.PHONY: test
test:
	scripts/run_tests.sh

.PHONY: all
all: synth flow-place

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)/*
