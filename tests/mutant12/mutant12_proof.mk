# ----------------------------------------------------------------------
# mutant12_proof.mk   Proof of mutant 12 by induction
# ----------------------------------------------------------------------

# ======================================================================
# Inputs and folders
# ======================================================================

BUILD_DIR              ?= build
PYTHON                 ?= python3
YOSYS                  ?= yosys
SBY                    ?= sby
MUTANT12_PROOF_SOURCE  := tests/mutant12
MUTANT12_PROOF_BOXES   := tests/mutant95
MUTANT12_PROOF_PATCH   ?= $(MUTANT12_PROOF_SOURCE)/mutant12.patch
MUTANT12_PROOF_DIR     ?= $(BUILD_DIR)/mutant12_proof
MUTANT12_PROOF_WALL_S  ?= 1500

# MUTANT12_PROOF_PATCH=$(MUTANT12_PROOF_SOURCE)/control.patch gives a mutant
# that the bench catches, on which the rule must fail in the induction.
# MUTANT12_PROOF_PATCH=$(MUTANT12_PROOF_SOURCE)/leak.patch adds a leak of the
# pass index into the residual, which the induction does not see and on
# which the rule must fail in the index cone check.

# ======================================================================
# Proof
# ======================================================================

# The base case and the induction step run side by side, one solver
# process each. The rule passes only when the base case reports PASS and
# the step reports an induction pass. A timeout, an unknown result or a
# trace fails it. The step takes about 9 min on an idle machine, so the
# wall limit leaves room for a loaded one.
#
# Each task gets its own folder through -d. Without it both tasks write
# one status database, and on a loaded machine the second task can stop
# at start with an I/O error on it.
#
# The induction compares only the registers that the index path reads.
# The index cone check then shows that the index path reaches the rest of
# the block only through registers compared there (the gain registers
# among them), so the outputs, the pass store macros and every other
# register are equal as well. Both checks must pass.
.PHONY: mutant-12-proof
mutant-12-proof:
	rm -rf $(MUTANT12_PROOF_DIR)
	mkdir -p $(MUTANT12_PROOF_DIR)/golden $(MUTANT12_PROOF_DIR)/mutant
	cp -r rtl $(MUTANT12_PROOF_DIR)/golden/
	cp -r rtl $(MUTANT12_PROOF_DIR)/mutant/
	patch -s -d $(MUTANT12_PROOF_DIR)/mutant -p1 < $(MUTANT12_PROOF_PATCH)
	cp $(MUTANT12_PROOF_BOXES)/macro_box.v $(MUTANT12_PROOF_BOXES)/gate_box.v \
	    $(MUTANT12_PROOF_SOURCE)/mutant12_copies.ys $(MUTANT12_PROOF_SOURCE)/mutant12_pair.ys \
	    $(MUTANT12_PROOF_SOURCE)/mutant12_proof.sby $(MUTANT12_PROOF_SOURCE)/index_lemma.v \
	    $(MUTANT12_PROOF_DIR)/

	cd $(MUTANT12_PROOF_DIR) && $(YOSYS) -q -l copies.log -s mutant12_copies.ys
	$(PYTHON) $(MUTANT12_PROOF_SOURCE)/pair_top.py $(MUTANT12_PROOF_DIR)/copies.json $(MUTANT12_PROOF_DIR)/pair.v
	cd $(MUTANT12_PROOF_DIR) && $(YOSYS) -q -l pair.log -s mutant12_pair.ys
	$(PYTHON) $(MUTANT12_PROOF_SOURCE)/pair_setup.py constants $(MUTANT12_PROOF_DIR)/pair.il \
	    $(MUTANT12_PROOF_DIR)/pair_constants.il
	$(PYTHON) $(MUTANT12_PROOF_BOXES)/clock_enables.py $(MUTANT12_PROOF_DIR)/pair_constants.il \
	    $(MUTANT12_PROOF_DIR)/pair_enable.il pair
	$(PYTHON) $(MUTANT12_PROOF_SOURCE)/pair_setup.py lemma $(MUTANT12_PROOF_DIR)/pair_enable.il \
	    $(MUTANT12_PROOF_DIR)/pair_init.il pair

	cd $(MUTANT12_PROOF_DIR) && \
	    { timeout $(MUTANT12_PROOF_WALL_S) $(SBY) -f mutant12_proof.sby -d base base > base.log 2>&1 & \
	      timeout $(MUTANT12_PROOF_WALL_S) $(SBY) -f mutant12_proof.sby -d step step > step.log 2>&1 & \
	      wait; }; \
	    grep -hE 'summary: engine|DONE' base.log step.log; \
	    grep -q 'DONE (PASS' base.log && grep -q 'returned pass for induction' step.log \
	        && ! grep -qE 'returned (FAIL|fail)|Temporal induction failed|TIMEOUT|ERROR' step.log base.log

	$(PYTHON) $(MUTANT12_PROOF_SOURCE)/pair_setup.py constants $(MUTANT12_PROOF_DIR)/copies.il \
	    $(MUTANT12_PROOF_DIR)/copies_constants.il
	$(PYTHON) $(MUTANT12_PROOF_SOURCE)/index_cone.py $(MUTANT12_PROOF_DIR)/copies_constants.il gold gate
