# ----------------------------------------------------------------------
# mutant95_proof.mk   Proof of mutant 95 by induction
# ----------------------------------------------------------------------

# ======================================================================
# Inputs and folders
# ======================================================================

BUILD_DIR             ?= build
PYTHON                ?= python3
YOSYS                 ?= yosys
SBY                   ?= sby
MUTANT95_PROOF_SOURCE   := tests/mutant95
MUTANT95_PROOF_CUT      := tools/mutant95
MUTANT95_PROOF_PATCH    ?= $(MUTANT95_PROOF_CUT)/mutant95.patch
MUTANT95_PROOF_DIR      ?= $(BUILD_DIR)/mutant95_proof
MUTANT95_PROOF_WALL_S   ?= 600

# MUTANT95_PROOF_PATCH=$(MUTANT95_PROOF_CUT)/control.patch gives a mutant that
# the bench catches, on which the rule must fail with a trace.

# ======================================================================
# Proof
# ======================================================================

# The rule passes only when the engine reports PASS. A timeout, an
# unknown result or a trace fails it.
.PHONY: mutant-95-proof
mutant-95-proof:
	rm -rf $(MUTANT95_PROOF_DIR)
	mkdir -p $(MUTANT95_PROOF_DIR)/golden $(MUTANT95_PROOF_DIR)/mutant
	cp -r rtl $(MUTANT95_PROOF_DIR)/golden/
	cp -r rtl $(MUTANT95_PROOF_DIR)/mutant/
	patch -s -d $(MUTANT95_PROOF_DIR)/golden -p1 < $(MUTANT95_PROOF_CUT)/idle_pins.patch
	patch -s -d $(MUTANT95_PROOF_DIR)/mutant -p1 < $(MUTANT95_PROOF_CUT)/idle_pins.patch
	patch -s -d $(MUTANT95_PROOF_DIR)/mutant -p1 < $(MUTANT95_PROOF_PATCH)
	cp $(MUTANT95_PROOF_CUT)/pass_store_unit.v $(MUTANT95_PROOF_SOURCE)/macro_box.v \
	    $(MUTANT95_PROOF_SOURCE)/gate_box.v \
	    $(MUTANT95_PROOF_SOURCE)/mutant95_pair.ys $(MUTANT95_PROOF_SOURCE)/mutant95_proof.sby \
	    $(MUTANT95_PROOF_SOURCE)/store_lemma.v \
	    $(MUTANT95_PROOF_DIR)/

	cd $(MUTANT95_PROOF_DIR) && $(YOSYS) -q -l pair.log -s mutant95_pair.ys
	$(PYTHON) $(MUTANT95_PROOF_SOURCE)/clock_enables.py $(MUTANT95_PROOF_DIR)/pair.il \
	    $(MUTANT95_PROOF_DIR)/pair_enable.il pair
	$(PYTHON) $(MUTANT95_PROOF_SOURCE)/miter_setup.py $(MUTANT95_PROOF_DIR)/pair_enable.il \
	    $(MUTANT95_PROOF_DIR)/pair_init.il pair

	cd $(MUTANT95_PROOF_DIR) && timeout $(MUTANT95_PROOF_WALL_S) $(SBY) -f mutant95_proof.sby -d proof \
	    > proof.log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' proof.log; \
	    [ $$status -eq 0 ] && grep -q 'DONE (PASS' proof.log
