# ----------------------------------------------------------------------
# two_pass.mk   Two-pass derivative with five SRAMs
# ----------------------------------------------------------------------

# ======================================================================
# Patched copy of the release 1.2 sources
# ======================================================================

# The derivative is built from a copy of the release 1.2 copy with a
# patch of its own. Its layout settings and pin placement take the place
# of the release's in the copy, and every rule of the copy's own Makefile
# then serves the derivative.
TWO_DIR      := $(BUILD_DIR)/two_pass
TWO_ROOT     := $(abspath $(TWO_DIR))
TWO_SRC      := $(TWO_DIR)/src
TWO_PATCH    := two_pass/two_pass.patch
TWO_DESIGN   := $(TWO_DIR)/design.json
TWO_FLOW     := $(TWO_DIR)/flow
TWO_OWN      := flow/settings_two_pass.tcl flow/pins_two_pass.tcl
TWO_CONFIG   := signoff/meltwater_two_pass.toml

# The patch carries the model and the case generator, and the cases of
# two passes are written by them into the copy.
#
# The copy is made again only when the release 1.2 copy, the patch or the
# derivative's own files change, or when a written case is missing or
# differs in size, as in a copy of the project that leaves large files out.
TWO_CASES_LIST = cd $(TWO_SRC)/tests/cases 2>/dev/null && find . -type f -printf '%p %s\n' | sort

# Copy of a source tree without its build link, with a patch applied
# $(1) tree, $(2) new folder, $(3) patch
TWO_COPY = rm -rf $(2) && mkdir -p $(2) && tar -c -C $(1) --exclude=./build . | tar -x -C $(2) \
    && patch -p1 -s -d $(2) < $(3)

$(TWO_DIR)/source.stamp: $(ECO_DESIGN) FORCE
	@mkdir -p $(TWO_DIR)
	@{ cat $(ECO_DIR)/source.stamp; sha256sum $(TWO_PATCH) $(TWO_OWN); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
	@($(TWO_CASES_LIST)) | cmp -s - $(TWO_DIR)/cases.list || touch $@

$(TWO_DESIGN): $(TWO_DIR)/source.stamp eco/design_paths.py
	@$(call FRESH_COPY,$(TWO_SRC),$<, \
	    tar -c -C $(ECO_SRC)/ --exclude=./build . | tar -x -C $$part \
	    && patch -p1 -s -d $$part < $(TWO_PATCH) \
	    && cp flow/settings_two_pass.tcl $$part/flow/settings.tcl \
	    && cp flow/pins_two_pass.tcl $$part/flow/pins.tcl \
	    && (cd $$part && $(PYTHON) tests/cases/gen_cases.py) \
	    && ln -s .. $$part/build)
	($(TWO_CASES_LIST)) > $(TWO_DIR)/cases.list
	$(PYTHON) eco/design_paths.py $(TWO_SRC)/design.json $(TWO_SRC) --cases > $@

.PHONY: two-pass-source
two-pass-source: $(TWO_DESIGN)

# Rules of the copy, with its build folder under the project's
TWO_MAKE = $(MAKE) --no-print-directory -C $(TWO_SRC) BUILD_DIR=$(TWO_ROOT) FLOW_RESULTS=$(TWO_ROOT)/flow

# ======================================================================
# Synthesis and layout
# ======================================================================

.PHONY: two-pass-synth two-pass-floorplan two-pass-place two-pass-cts two-pass-route two-pass-final two-pass-views
two-pass-synth: $(TWO_DESIGN)
	@$(TWO_MAKE) synth

two-pass-floorplan: two-pass-synth
	@$(TWO_MAKE) flow-floorplan

two-pass-place: two-pass-synth
	@$(TWO_MAKE) flow-place

two-pass-cts: two-pass-place
	@$(TWO_MAKE) flow-cts

two-pass-route: two-pass-place
	@$(TWO_MAKE) flow-route

two-pass-final: two-pass-place
	@$(TWO_MAKE) flow-final

two-pass-views: two-pass-final
	@$(TWO_MAKE) views

# ======================================================================
# Equivalence and own checks
# ======================================================================

.PHONY: two-pass-equivalence-placed two-pass-equivalence two-pass-check-floorplan-placed two-pass-check-floorplan \
        two-pass-cells-placed two-pass-cells-final two-pass-stage-share two-pass-stage-share-final \
        two-pass-clock-figures two-pass-classes two-pass-model two-pass-four-state two-pass-reset-output two-pass-test-enable \
        two-pass-sram-order two-pass-latency two-pass-scan-shift two-pass-mutant-12-proof

two-pass-equivalence-placed: two-pass-place
	@$(TWO_MAKE) equivalence EQUIV_NETLIST=$(TWO_ROOT)/flow/place.v

two-pass-equivalence: two-pass-final
	@$(TWO_MAKE) equivalence EQUIV_NETLIST=$(TWO_ROOT)/flow/final.v

two-pass-check-floorplan-placed: two-pass-place
	@$(TWO_MAKE) check-floorplan CHECK_DEF=$(TWO_ROOT)/flow/3_place.def

two-pass-check-floorplan: two-pass-final
	@$(TWO_MAKE) check-floorplan CHECK_DEF=$(TWO_ROOT)/flow/final.def

two-pass-cells-placed: two-pass-place
	@$(TWO_MAKE) check-cells CELLS_DEF=$(TWO_ROOT)/flow/3_place.def

two-pass-cells-final: two-pass-final
	@$(TWO_MAKE) check-cells CELLS_DEF=$(TWO_ROOT)/flow/final.def

two-pass-stage-share: two-pass-place
	@$(TWO_MAKE) check-stage-share

two-pass-stage-share-final: two-pass-final
	@$(TWO_MAKE) check-stage-share-final

two-pass-clock-figures: two-pass-final
	@$(TWO_MAKE) clock-figures

two-pass-classes: two-pass-final
	@$(TWO_MAKE) report-classes

# The same report on the extraction of the derivative's last whole
# sign-off run, for the closure record by class
.PHONY: two-pass-classes-signoff
two-pass-classes-signoff: two-pass-final
	@$(TWO_MAKE) report-classes CLASSES_SIGNOFF=$(abspath $(SIGNOFF_DIR))/two_pass_full/parasitics \
	    CLASSES_DIR=$(TWO_ROOT)/checks/signoff_classes CLASSES_GROUPS=$(abspath two_pass/class_groups.txt)

# The shift testbench reads its inputs from the build folder of the tree
# it runs in, which in the copy is a link to the derivative's.
two-pass-scan-shift: two-pass-final
	@$(TWO_MAKE) scan-shift SCAN_SIM_NETLIST=$(TWO_ROOT)/flow/final.v

# Checks of the RTL and model run inside the copy.
two-pass-model two-pass-four-state two-pass-reset-output two-pass-test-enable: $(TWO_DESIGN)
	@$(TWO_MAKE) $(patsubst two-pass-%,%,$@)

# A monitor in each of the five SRAM models
two-pass-sram-order: $(TWO_DESIGN)
	@$(TWO_MAKE) sram-order SRAM_ORDER_MODELS=5

two-pass-latency: $(TWO_DESIGN)
	@$(TWO_MAKE) check-latency

# The proof that mutant 12, the noise shift's reset value, changes no
# register that the index path reads, on the derivative's RTL
two-pass-mutant-12-proof: $(TWO_DESIGN)
	@$(TWO_MAKE) mutant-12-proof

# ======================================================================
# Sign-off
# ======================================================================

.PHONY: two-pass-signoff-front two-pass-signoff-mutants two-pass-signoff-coverage two-pass-early two-pass-signoff-run
two-pass-signoff-front: two-pass-synth
	$(SIGNOFF) run $(TWO_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/two_pass_front

two-pass-signoff-mutants: two-pass-synth
	$(SIGNOFF) run $(TWO_CONFIG) --only mutants --out $(SIGNOFF_DIR)/two_pass_mutants

two-pass-signoff-coverage: two-pass-synth
	$(SIGNOFF) run $(TWO_CONFIG) --only coverage --out $(SIGNOFF_DIR)/two_pass_coverage

two-pass-early: two-pass-place
	$(SIGNOFF) run $(TWO_CONFIG) --early $(TWO_FLOW)/3_place.def --out $(SIGNOFF_DIR)/two_pass_early

two-pass-signoff-run: two-pass-views
	$(SIGNOFF) run $(TWO_CONFIG) --out $(SIGNOFF_DIR)/two_pass_full $(SIGNOFF_FLAGS)

# ======================================================================
# Picture
# ======================================================================

TWO_PICTURE := doc/images/routed_two_pass.png

.PHONY: two-pass-picture
two-pass-picture: two-pass-final
	@$(TWO_MAKE) picture ROUTED_PICTURE=$(abspath $(TWO_PICTURE))

# ======================================================================
# Equal mutants
# ======================================================================

# Two survivors of the derivative's mutation run force a bit to 0 that
# can change nothing. Mutant gain_pad forces bit 10 of a gain word's read
# value, which is always 0; it is proved equal to the synthesized netlist
# of the derivative, which the flow's equivalence check proves equal to
# its RTL, and the control mutant must fail that proof. Mutant sram_pad
# forces bit 109 of SRAM 1's write data, which only the macro's read data
# bit 109 returns; that bit must drive nothing, and bit 110 must drive
# something.
TWO_LOWER_SRAM := u_input_store.u_sram_lower.u_macro

.PHONY: two-pass-mutant-proofs
two-pass-mutant-proofs: two-pass-synth
	@$(call TWO_COPY,$(TWO_SRC),$(TWO_DIR)/mutant_gain_pad/src,two_pass/mutants/gain_pad.patch)
	@$(call TWO_COPY,$(TWO_SRC),$(TWO_DIR)/mutant_control/src,two_pass/mutants/control.patch)
	@failed=0; \
	if $(MAKE) --no-print-directory -C $(TWO_DIR)/mutant_gain_pad/src BUILD_DIR=$(TWO_ROOT)/mutant_gain_pad \
	        equivalence EQUIV_NETLIST=$(TWO_ROOT)/synth/$(TOP).v > $(TWO_DIR)/mutant_gain_pad.log 2>&1; then \
	    echo "equal    gain_pad"; \
	else \
	    failed=$$((failed + 1)); echo "NOT PROVED gain_pad ($(TWO_DIR)/mutant_gain_pad.log)"; \
	fi; \
	if $(MAKE) --no-print-directory -C $(TWO_DIR)/mutant_control/src BUILD_DIR=$(TWO_ROOT)/mutant_control \
	        equivalence EQUIV_NETLIST=$(TWO_ROOT)/synth/$(TOP).v > $(TWO_DIR)/mutant_control.log 2>&1; then \
	    failed=$$((failed + 1)); echo "PROVED   control, which differs ($(TWO_DIR)/mutant_control.log)"; \
	else \
	    echo "differs  control"; \
	fi; \
	if $(PYTHON) two_pass/sram_read_loads.py $(TWO_DIR)/synth/$(TOP).v $(TWO_LOWER_SRAM) 109 --unread; then \
	    echo "unread   sram_pad"; \
	else \
	    failed=$$((failed + 1)); echo "READ     sram_pad"; \
	fi; \
	if $(PYTHON) two_pass/sram_read_loads.py $(TWO_DIR)/synth/$(TOP).v $(TWO_LOWER_SRAM) 110 --unread > /dev/null; then \
	    failed=$$((failed + 1)); echo "UNREAD   bit 110, which the input store reads"; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL: $$failed"; exit 1; fi
