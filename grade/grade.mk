# ----------------------------------------------------------------------
# grade.mk   Release 1.6, the 1.2 GHz speed grade of the three-pass block
# ----------------------------------------------------------------------

# ======================================================================
# Patched copy of the release 1.5 sources
# ======================================================================

# The grade is built from a copy of the release 1.5 copy (the release 1.2
# copy with the release 1.5 patch and its generated cases) with a patch of
# its own, which changes RTL only. Its layout settings and functional
# constraints take the place of the release's in the copy, its hooks
# place the spare groups, and every rule of the copy's own Makefile then
# serves the grade.
GRADE_DIR     := $(BUILD_DIR)/grade
GRADE_ROOT    := $(abspath $(GRADE_DIR))
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCH   := grade/release_1_6.patch
GRADE_DESIGN  := $(GRADE_DIR)/design.json
GRADE_FLOW    := $(GRADE_DIR)/flow
GRADE_CONFIG  := signoff/meltwater_1200mhz.toml
GRADE_SDC     := constraints/meltwater_func_1200mhz.sdc
GRADE_OWN     := flow/settings_1200mhz.tcl $(GRADE_SDC)
GRADE_HOOKS   := flow/hooks_1200mhz.tcl
GRADE_PERIOD  := 0.833

GRADE_CASES_LIST = cd $(GRADE_SRC)/tests/cases 2>/dev/null && find . -type f -printf '%p %s\n' | sort

# The stamp holds the checksums of what goes into the copy: the release
# 1.5 copy, by its own stamp, the patch and the files put in place. A copy
# whose written cases are missing or differ in size is made again.
$(GRADE_DIR)/source.stamp: $(ECO2_DESIGN) FORCE
	@mkdir -p $(GRADE_DIR)
	@{ cat $(ECO2_DIR)/source.stamp; sha256sum $(GRADE_PATCH) $(GRADE_OWN); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
	@($(GRADE_CASES_LIST)) | cmp -s - $(GRADE_DIR)/cases.list || touch $@

# The patch may change RTL only.
$(GRADE_DESIGN): $(GRADE_DIR)/source.stamp eco/design_paths.py grade/design_clock.py
	@if grep '^+++ ' $(GRADE_PATCH) | grep -v '^+++ b/rtl/'; then \
	    echo "$(GRADE_PATCH) changes more than RTL"; exit 1; fi
	@$(call FRESH_COPY,$(GRADE_SRC),$<, \
	    tar -c -C $(ECO2_SRC)/ --exclude=./build . | tar -x -C $$part \
	    && { [ ! -s $(GRADE_PATCH) ] || patch -p1 -s -d $$part < $(GRADE_PATCH); } \
	    && cp flow/settings_1200mhz.tcl $$part/flow/settings.tcl \
	    && cp $(GRADE_SDC) $$part/constraints/meltwater_func.sdc \
	    && ln -s .. $$part/build)
	($(GRADE_CASES_LIST)) > $(GRADE_DIR)/cases.list
	$(PYTHON) eco/design_paths.py $(GRADE_SRC)/design.json $(GRADE_SRC) \
	    | $(PYTHON) grade/design_clock.py $(GRADE_PERIOD) $(GRADE_SDC) > $@

.PHONY: grade-source
grade-source: $(GRADE_DESIGN)

# Rules of the copy, with its build folder under the project's and the
# grade's hooks in every layout stage
GRADE_MAKE = env SPARE_PREFIX=$(SPARE_PREFIX) $(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD_DIR=$(GRADE_ROOT) \
    FLOW_RESULTS=$(GRADE_ROOT)/flow LAYOUT_HOOKS=$(GRADE_HOOKS)

# ======================================================================
# Synthesis and layout
# ======================================================================

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-views grade-times
grade-synth: $(GRADE_DESIGN)
	@$(GRADE_MAKE) synth

grade-floorplan: grade-synth
	@$(GRADE_MAKE) flow-floorplan

grade-place: grade-synth
	@$(GRADE_MAKE) flow-place

grade-cts: grade-place
	@$(GRADE_MAKE) flow-cts

grade-route: grade-place
	@$(GRADE_MAKE) flow-route

grade-eco: grade-place
	@$(GRADE_MAKE) flow-eco

grade-final: grade-place
	@$(GRADE_MAKE) flow-final

grade-views: grade-final
	@$(GRADE_MAKE) views

grade-times:
	@cat $(GRADE_FLOW)/*.time

# ======================================================================
# Equivalence and own checks
# ======================================================================

# The spare groups are checked by prefix, complete, within the distance
# of release 1.4 and outside the keep-out, channels and halos. Their
# flip-flops stand as plain twins until global routing, so the check reads
# the final DEF only.
GRADE_SPARE_CHECKS := CHECK_SPARE_PREFIX=$(SPARE_PREFIX) CHECK_SPARE_FIX_PREFIX=$(SPARE_FIX) CHECK_SPARE_GROUP_CELLS=17 \
    CHECK_SPARE_DISTANCE=$$(sed -n 's/^set spare_distance_limit *//p' flow/settings_spares.tcl)

.PHONY: grade-equivalence-placed grade-equivalence grade-check-floorplan \
        grade-cells-placed grade-cells-final grade-stage-share grade-stage-share-final grade-clock-figures \
        grade-classes grade-model grade-four-state grade-reset-output grade-test-enable grade-sram-order grade-latency \
        grade-scan-shift grade-unconstrained

grade-equivalence-placed: grade-place
	@$(GRADE_MAKE) equivalence EQUIV_NETLIST=$(GRADE_ROOT)/flow/place.v

grade-equivalence: grade-final
	@$(GRADE_MAKE) equivalence EQUIV_NETLIST=$(GRADE_ROOT)/flow/final.v

grade-check-floorplan: grade-final
	@$(GRADE_MAKE) check-floorplan CHECK_DEF=$(GRADE_ROOT)/flow/final.def $(GRADE_SPARE_CHECKS)

grade-cells-placed: grade-place
	@$(GRADE_MAKE) check-cells CELLS_DEF=$(GRADE_ROOT)/flow/3_place.def

grade-cells-final: grade-final
	@$(GRADE_MAKE) check-cells CELLS_DEF=$(GRADE_ROOT)/flow/final.def

grade-stage-share: grade-place
	@$(GRADE_MAKE) check-stage-share

grade-stage-share-final: grade-final
	@$(GRADE_MAKE) check-stage-share-final

grade-clock-figures: grade-final
	@$(GRADE_MAKE) clock-figures

grade-classes: grade-final
	@$(GRADE_MAKE) report-classes

# The shift testbench reads the grade's chain record from the copy's
# build folder, which is the grade's.
grade-scan-shift: grade-final
	@$(GRADE_MAKE) scan-shift SCAN_SIM_NETLIST=$(GRADE_ROOT)/flow/final.v

# Checks of the RTL and model run inside the copy.
grade-model grade-four-state grade-reset-output grade-test-enable: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-sram-order: $(GRADE_DESIGN)
	@$(GRADE_MAKE) sram-order

grade-latency: $(GRADE_DESIGN)
	@$(GRADE_MAKE) check-latency

# A script of the copy on the grade's final layout, in the functional mode,
# with the copy's settings and constraints
GRADE_FINAL_SCRIPT = cd $(GRADE_SRC) && env PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=constraints/meltwater_func.sdc \
    LAYOUT_HOOKS=$(GRADE_HOOKS) SPARE_PREFIX=$(SPARE_PREFIX) FLOW_RESULTS=$(GRADE_ROOT)/flow SCAN_ENABLE_FREE=0 \
    FLOW_INPUT=$(GRADE_ROOT)/flow/6_finish.odb

# Unconstrained ends, the spares listed by prefix
grade-unconstrained: grade-final
	$(GRADE_FINAL_SCRIPT) UNCONSTRAINED_SPEF=$(GRADE_ROOT)/flow/final.spef FLOW_OUTPUT=$(GRADE_ROOT)/flow/unconstrained \
	    $(LAYOUT_TOOL) -no_init -exit flow/unconstrained_ends.tcl > $(GRADE_ROOT)/flow/unconstrained.log 2>&1; \
	    status=$$?; cd $(CURDIR); \
	    grep -E '^(PASS|FAIL)' $(GRADE_FLOW)/unconstrained.log || tail -5 $(GRADE_FLOW)/unconstrained.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(GRADE_FLOW)/unconstrained.log

# ======================================================================
# Sign-off and picture
# ======================================================================

.PHONY: grade-signoff-front grade-signoff-mutants grade-signoff-coverage grade-signoff-faults grade-early \
        grade-signoff-run
grade-signoff-front: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/grade_front

grade-signoff-mutants: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --only mutants --out $(SIGNOFF_DIR)/grade_mutants

grade-signoff-coverage: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --only coverage --out $(SIGNOFF_DIR)/grade_coverage

grade-signoff-faults: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --only faults --out $(SIGNOFF_DIR)/grade_faults

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW)/3_place.def --out $(SIGNOFF_DIR)/grade_early

grade-signoff-run: grade-views
	$(SIGNOFF) run $(GRADE_CONFIG) --out $(SIGNOFF_DIR)/grade_full $(SIGNOFF_FLAGS)

# ======================================================================
# Write class
# ======================================================================

# Setup at SS and hold at FF of the SRAM inputs by pin kind, on the final
# layout with its extraction
.PHONY: grade-sram-inputs
grade-sram-inputs: grade-final
	$(GRADE_FINAL_SCRIPT) SRAM_INPUTS_SPEF=$(GRADE_ROOT)/flow/final.spef FLOW_OUTPUT=$(GRADE_ROOT)/flow/sram_inputs \
	    $(LAYOUT_TOOL) -no_init -exit flow/sram_inputs.tcl > $(GRADE_ROOT)/flow/sram_inputs.log 2>&1 \
	    || { tail -5 $(GRADE_ROOT)/flow/sram_inputs.log; exit 1; }
	@cat $(GRADE_FLOW)/sram_inputs.rpt

# ======================================================================
# Patched RTL against release 1.5
# ======================================================================

# The grade's RTL against the synthesized netlist of the release 1.5 RTL,
# which the release 1.5 sign-off proves equal to that RTL. The two
# synthesis runs share no stages, so the check runs without them.
.PHONY: grade-rtl-equivalence
grade-rtl-equivalence: grade-synth eco2-synth
	@$(GRADE_MAKE) equivalence EQUIV_NETLIST=$(ECO2_ROOT)/synth/$(TOP).v EQUIV_NAME=release_1_5_netlist EQUIV_HINTS=0

# ======================================================================
# Picture
# ======================================================================

# The routed layout's cells with the spare groups marked
GRADE_PICTURE := doc/images/grade_1_6.png

.PHONY: grade-picture
grade-picture: grade-final flow/eco_picture.py
	$(PYTHON) flow/eco_picture.py --def $(GRADE_FLOW)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	    --prefix $(SPARE_PREFIX) --fill FILLER --fill TAPCELL --width 1000 --out $(GRADE_PICTURE)

# The same figures and the class report of the release 1.5 layout at
# 941 ps, beside which the grade's are recorded
.PHONY: grade-release-1-5-figures
grade-release-1-5-figures: eco2-layout
	env $(FLOW_ENV) FLOW_RESULTS=$(ECO2_FLOW) SCAN_ENABLE_FREE=0 FLOW_INPUT=$(ECO2_FLOW)/6_finish.odb \
	    SRAM_INPUTS_SPEF=$(ECO2_FLOW)/final.spef FLOW_OUTPUT=$(ECO2_FLOW)/sram_inputs \
	    $(LAYOUT_TOOL) -no_init -exit flow/sram_inputs.tcl > $(ECO2_FLOW)/sram_inputs.log 2>&1 \
	    || { tail -5 $(ECO2_FLOW)/sram_inputs.log; exit 1; }
	@cat $(ECO2_FLOW)/sram_inputs.rpt
	@$(ECO2_LAYOUT_MAKE) report-classes CLASSES_DIR=$(ECO2_DIR)/checks
