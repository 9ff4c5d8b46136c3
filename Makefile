# ----------------------------------------------------------------------
# Makefile   Build, test and sign-off of the meltwater block
# ----------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tests/bench.mk
include tests/unit/unit.mk
include scripts/checks.mk
include tests/mutant95/mutant95_proof.mk
include tests/mutant12/mutant12_proof.mk
include eco/eco.mk
# The copies that the ECO and the derivative build from leave these out.
-include spares/spares.mk
-include eco2/eco2.mk
-include two_pass/two_pass.mk
-include grade/grade.mk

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
	rm -rf $(BUILD_DIR)/cases
	$(PYTHON) tests/cases/gen_cases.py --out $(BUILD_DIR)/cases
	diff -rq $(BUILD_DIR)/cases tests/cases --exclude=README.rst --exclude=gen_cases.py

# ======================================================================
# Sign-off runs
# ======================================================================

# Each run empties its own folder, so every one has a folder of its own.
.PHONY: signoff-front signoff-mutants signoff-coverage signoff-rebuilt early signoff-run
signoff-front:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/front

signoff-mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/mutants

signoff-coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_DIR)/coverage

signoff-rebuilt:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only rebuilt --out $(SIGNOFF_DIR)/rebuilt

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

# The whole run, on what is built. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/full $(SIGNOFF_FLAGS)

# ======================================================================
# Picture
# ======================================================================

# The routed layout's picture in the README is made by this rule.
ROUTED_PICTURE := doc/images/routed.png

.PHONY: picture
picture: $(FLOW_RESULTS)/final.def flow/picture.tcl flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_RESULTS)/final.def \
	    PICTURE_PNG=$(abspath $(ROUTED_PICTURE)) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(FLOW_RESULTS)/final_picture.log 2>&1 || { tail -20 $(FLOW_RESULTS)/final_picture.log; exit 1; }

# ======================================================================
# Test command (CI)
# ======================================================================

# The test command runs function, coverage, the layout to GDS, its
# equivalence with the RTL, the early sign-off of the placed design, the
# views and the project's own checks. The sign-off target rebuilds the
# block from synthesis to GDS and views, then runs the whole sign-off and
# the project's own checks.
.PHONY: test signoff
test:
	scripts/run_tests.sh test

signoff:
	scripts/run_tests.sh signoff

# The hand-off views of the four configurations: release 1.1, the
# release 1.2 ECO, the release 1.4 spare revision and the two-pass
# derivative, each with its GDS, netlist and parasitics
.PHONY: all
all: views eco-views spare-views eco2-views two-pass-views grade-views

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)/*
