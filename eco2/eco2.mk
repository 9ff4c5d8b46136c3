# ----------------------------------------------------------------------
# eco2.mk   Release 1.5 flag 6 as a metal-only change
# ----------------------------------------------------------------------

# ======================================================================
# Patched copy of the release 1.2 sources
# ======================================================================

# The change to the RTL, model, case generator and testbench files is a
# patch on the release 1.2 copy. The cases are written in the copy by its
# own generator, and the copy's rules serve the change with its build
# folder under the project's.
ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_ROOT    := $(abspath $(ECO2_DIR))
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCH   := eco/release_1_5.patch
ECO2_DESIGN  := $(ECO2_DIR)/design.json
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_CONFIG  := signoff/meltwater_eco2.toml
ECO2_SYNTH   := $(ECO2_DIR)/synth/$(TOP).v
ECO2_PLAN    := $(ECO2_FLOW)/metal.plan

ECO2_CASES_LIST = cd $(ECO2_SRC)/tests/cases 2>/dev/null && find . -type f -printf '%p %s\n' | sort

$(ECO2_DIR)/source.stamp: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO2_DIR)
	@{ cat $(ECO_DIR)/source.stamp; sha256sum $(ECO2_PATCH); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
	@($(ECO2_CASES_LIST)) | cmp -s - $(ECO2_DIR)/cases.list || touch $@

$(ECO2_DESIGN): $(ECO2_DIR)/source.stamp eco/design_paths.py
	@$(call FRESH_COPY,$(ECO2_SRC),$<, \
	    tar -c -C $(ECO_SRC)/ --exclude=./build . | tar -x -C $$part \
	    && patch -p1 -s -d $$part < $(ECO2_PATCH) \
	    && (cd $$part && $(PYTHON) tests/cases/gen_cases.py) \
	    && ln -s .. $$part/build)
	($(ECO2_CASES_LIST)) > $(ECO2_DIR)/cases.list
	$(PYTHON) eco/design_paths.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@

.PHONY: eco2-source
eco2-source: $(ECO2_DESIGN)

# Rules of the copy, with its build folder under the project's and the
# change's last database taken as built
ECO2_MAKE = env SPARE_PREFIX=$(SPARE_PREFIX) $(MAKE) --no-print-directory -C $(ECO2_SRC) BUILD_DIR=$(ECO2_ROOT) FLOW_RESULTS=$(ECO2_ROOT)/flow \
    -o $(ECO2_ROOT)/flow/6_finish.odb -o $(ECO2_ROOT)/flow/final.def -o $(ECO2_ROOT)/flow/final.spef \
    -o $(ECO2_ROOT)/flow/final.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_DESIGN)
	@$(ECO2_MAKE) synth

$(ECO2_SYNTH): eco2-synth
	@test -f $@

# ======================================================================
# Plan and stages on the release 1.4 database
# ======================================================================

# The tapped nets are found by tracing the cones of named registers and
# ports in the release 1.4 netlist; the plan names them and the new cells.
$(ECO2_PLAN): $(SPARE_FLOW)/final.v flow/metal_plan.py flow/eco_cones.py
	@mkdir -p $(ECO2_FLOW)
	cd flow && $(PYTHON) metal_plan.py --netlist $(abspath $(SPARE_FLOW)/final.v) \
	    $(addprefix --lib ,$(ECO_LIBS)) --plan $(abspath $@).part > $(abspath $(ECO2_FLOW))/metal_plan.log 2>&1 \
	    || { tail -20 $(abspath $(ECO2_FLOW))/metal_plan.log; exit 1; }
	mv $@.part $@
	@tail -3 $(ECO2_FLOW)/metal_plan.log

ECO2_COMMON := $(SPARE_COMMON) flow/settings_metal.tcl flow/scan_chains.tcl

# As spare_stage, in the change's folder; the first input is the database.
# $(1) stage name, $(2) script, $(3) inputs, $(4) output file
define eco2_stage
$(ECO2_FLOW)/$(1).stamp: $(3) flow/$(2) $(ECO2_COMMON) $(FLOW_SDC) FORCE
	@mkdir -p $(ECO2_FLOW)
	@{ sha256sum $(3) flow/$(2) $(ECO2_COMMON) $(FLOW_SDC); \
	   $(LAYOUT_TOOL) -version; echo "$(PLATFORM_DIR) $(SPARE_PREFIX)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO2_FLOW)/$(1).stamp
	@echo "Metal stage $(1)"
	@start=$$$$(date +%s.%N); \
	env $(FLOW_ENV) LAYOUT_HOOKS=$(ECO_HOOKS) FLOW_RESULTS=$(ECO2_FLOW) SCAN_ENABLE_FREE=1 ECO_PREFIX=$(SPARE_FIX) \
	    SPARE_PREFIX=$(SPARE_PREFIX) METAL_ONLY=1 METAL_PLAN=$(ECO2_PLAN) ROUTE_DRC_REPORT=$(ECO2_FLOW)/5_2_route_drc.rpt FLOW_INPUT=$(firstword $(3)) \
	    FLOW_OUTPUT=$(ECO2_FLOW)/$(1) $(LAYOUT_TOOL) -no_init -exit flow/$(2) > $(ECO2_FLOW)/$(1).log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/$(1).log; rm -f $$@; exit 1; }; \
	awk -v start=$$$$start -v stop=$$$$(date +%s.%N) 'BEGIN { printf "%-20s %7.1f s\n", "$(1)", stop - start }' \
	    > $(ECO2_FLOW)/$(1).time
	@touch $$@
endef

$(eval $(call eco2_stage,5_8_metal_change,metal_change.tcl,$(SPARE_FLOW)/6_finish.odb $(ECO2_PLAN),$(ECO2_FLOW)/5_8_metal_change.odb))
$(eval $(call eco2_stage,6_finish,finish.tcl,$(ECO2_FLOW)/5_8_metal_change.odb,$(ECO2_FLOW)/6_finish.odb))

$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef: $(ECO2_FLOW)/6_finish.odb
	@test -f $@

$(ECO2_FLOW)/scan_chains.txt: $(ECO2_FLOW)/5_8_metal_change.odb
	@test -f $@

.PHONY: eco2-plan eco2-change eco2-layout eco2-final
eco2-plan: $(ECO2_PLAN)

eco2-change: $(ECO2_FLOW)/5_8_metal_change.odb
	@cat $(ECO2_FLOW)/5_8_metal_change.summary

eco2-layout: $(ECO2_FLOW)/6_finish.odb
	@cat $(ECO2_FLOW)/5_8_metal_change.summary $(ECO2_FLOW)/6_finish.summary

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def flow/stream_gds.py $(ECO2_DESIGN)
	rm -f $@
	@$(ECO2_MAKE) $(abspath $@)

eco2-final: eco2-layout $(ECO2_FLOW)/final.gds

# ======================================================================
# Views and equivalence
# ======================================================================

.PHONY: eco2-views eco2-equivalence
$(ECO2_DIR)/views.stamp: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/final.spef $(VIEWS_SCRIPTS) $(VIEWS_SDC) $(ECO2_DESIGN)
	rm -rf $(ECO2_DIR)/views
	@$(ECO2_MAKE) views
	touch $@

eco2-views: eco2-final $(ECO2_DIR)/views.stamp
	@cat $(ECO2_DIR)/views/check/abstract.rpt $(ECO2_DIR)/views/check/liberty.rpt

# The routed netlist against the patched RTL. Registers and clock gates
# are paired by name: the release 1.2 cells lose the ECO's prefix, as for
# release 1.2, and the used spare cells take their RTL names, which the
# stage lists. The logic comes from the synthesis runs of releases 1.1
# and 1.2, not from that of the patched RTL, so the check runs without the
# patched synthesis's stages.
ECO2_EQUIV_NETLIST := $(ECO2_DIR)/equiv/final.v

eco2-equivalence: eco2-layout eco2-synth
	@mkdir -p $(dir $(ECO2_EQUIV_NETLIST))
	$(PYTHON) eco2/rtl_names.py --netlist $(ECO2_FLOW)/final.v --names $(ECO2_FLOW)/metal_names.txt \
	    --synth $(ECO2_SYNTH) --prefix $(ECO_PREFIX) > $(ECO2_EQUIV_NETLIST)
	@$(ECO2_MAKE) equivalence EQUIV_NETLIST=$(ECO2_ROOT)/equiv/final.v EQUIV_HINTS=0

# ======================================================================
# Own checks on the changed layout
# ======================================================================

# The change places nothing, so the placed figures are those of release
# 1.4 and the checks read the final layout.
ECO2_CHECKS := CHECK_SPARE_PREFIX=$(SPARE_PREFIX) CHECK_SPARE_FIX_PREFIX=$(SPARE_FIX) CHECK_SPARE_GROUP_CELLS=17 \
               CHECK_SPARE_USED=$(ECO2_FLOW)/metal_names.txt \
               CHECK_SPARE_DISTANCE=$$(sed -n 's/^set spare_distance_limit *//p' flow/settings_spares.tcl)
ECO2_LAYOUT_MAKE = env SPARE_PREFIX=$(SPARE_PREFIX) $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO2_FLOW) \
    BUILD_DIR=$(ECO2_DIR) -o $(ECO2_FLOW)/6_finish.odb -o $(ECO2_FLOW)/final.def -o $(ECO2_FLOW)/final.spef \
    -o $(ECO2_FLOW)/final.v

.PHONY: eco2-check-floorplan eco2-check-cells eco2-stage-share-final eco2-clock-figures eco2-scan-shift \
        eco2-four-state eco2-reset-output eco2-test-enable eco2-sram-order eco2-latency eco2-model eco2-unconstrained

eco2-check-floorplan: eco2-layout $(ECO2_FLOW)/scan_chains.txt
	@$(ECO2_LAYOUT_MAKE) check-floorplan CHECK_DEF=$(ECO2_FLOW)/final.def CHECK_CHAINS=$(ECO2_FLOW)/scan_chains.txt \
	    $(ECO2_CHECKS)

eco2-check-cells: eco2-layout
	@$(ECO2_LAYOUT_MAKE) check-cells CELLS_DEF=$(ECO2_FLOW)/final.def

eco2-stage-share-final: eco2-layout
	@$(ECO2_LAYOUT_MAKE) check-stage-share-final

eco2-clock-figures: eco2-layout
	@$(ECO2_LAYOUT_MAKE) clock-figures

# The shift testbench reads the change's own chain record from the copy's
# build folder, which is the change's.
eco2-scan-shift: eco2-layout eco2-source $(ECO2_FLOW)/scan_chains.txt
	@$(ECO2_MAKE) scan-shift SCAN_SIM_NETLIST=$(ECO2_ROOT)/flow/final.v

eco2-four-state eco2-reset-output eco2-test-enable eco2-model: eco2-source
	@$(ECO2_MAKE) $(patsubst eco2-%,%,$@)

eco2-sram-order: eco2-source
	@$(ECO2_MAKE) sram-order

eco2-latency: eco2-source
	@$(ECO2_MAKE) check-latency

# Unconstrained ends in the functional mode, unused spares listed by prefix
eco2-unconstrained: eco2-layout
	env $(FLOW_ENV) SPARE_PREFIX=$(SPARE_PREFIX) FLOW_RESULTS=$(ECO2_FLOW) SCAN_ENABLE_FREE=0 \
	    FLOW_INPUT=$(ECO2_FLOW)/6_finish.odb UNCONSTRAINED_SPEF=$(ECO2_FLOW)/final.spef \
	    FLOW_OUTPUT=$(ECO2_FLOW)/unconstrained \
	    $(LAYOUT_TOOL) -no_init -exit flow/unconstrained_ends.tcl > $(ECO2_FLOW)/unconstrained.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(ECO2_FLOW)/unconstrained.log || tail -5 $(ECO2_FLOW)/unconstrained.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(ECO2_FLOW)/unconstrained.log

# ======================================================================
# Sign-off and picture
# ======================================================================

.PHONY: eco2-signoff-front eco2-signoff-mutants eco2-signoff-coverage eco2-signoff-run eco2-picture
eco2-signoff-front: eco2-synth
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/eco2_front

eco2-signoff-mutants: eco2-synth
	$(SIGNOFF) run $(ECO2_CONFIG) --only mutants --out $(SIGNOFF_DIR)/eco2_mutants

eco2-signoff-coverage: eco2-synth
	$(SIGNOFF) run $(ECO2_CONFIG) --only coverage --out $(SIGNOFF_DIR)/eco2_coverage

eco2-signoff-run: eco2-views
	$(SIGNOFF) run $(ECO2_CONFIG) --out $(SIGNOFF_DIR)/eco2_full $(SIGNOFF_FLAGS)

# The used spare groups and their wiring, for the record
ECO2_PICTURE := doc/images/flag_1_5.png

eco2-picture: eco2-layout eco2/flag_picture.py
	$(PYTHON) eco2/flag_picture.py --def $(ECO2_FLOW)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	    --cells $(ECO2_FLOW)/metal_cells.txt --prefix $(SPARE_PREFIX) --out $(ECO2_PICTURE)

# ======================================================================
# Slack figures
# ======================================================================

# The change's own ends and the quad ends of the output word, on the
# release 1.5 layout and, for the quad ends, on release 1.4's
ECO2_FIGURES = env $(FLOW_ENV) SPARE_PREFIX=$(SPARE_PREFIX) SCAN_ENABLE_FREE=1 FIGURES_NAMES=$(ECO2_FLOW)/metal_names.txt \
    FIGURES_LINKS=$(ECO2_FLOW)/metal_scan_links.txt

.PHONY: eco2-figures
eco2-figures: eco2-layout
	$(ECO2_FIGURES) FLOW_RESULTS=$(ECO2_FLOW) FLOW_INPUT=$(ECO2_FLOW)/6_finish.odb FIGURES_SPEF=$(ECO2_FLOW)/final.spef \
	    FLOW_OUTPUT=$(ECO2_FLOW)/figures FIGURES_OUTPUT=$(ECO2_FLOW)/metal_figures.txt \
	    $(LAYOUT_TOOL) -no_init -exit flow/metal_figures.tcl > $(ECO2_FLOW)/metal_figures.log 2>&1 \
	    || { tail -5 $(ECO2_FLOW)/metal_figures.log; exit 1; }
	$(ECO2_FIGURES) FIGURES_NAMES=none FLOW_RESULTS=$(ECO2_FLOW) FLOW_INPUT=$(SPARE_FLOW)/6_finish.odb \
	    FIGURES_SPEF=$(SPARE_FLOW)/final.spef FLOW_OUTPUT=$(ECO2_FLOW)/figures_before \
	    FIGURES_OUTPUT=$(ECO2_FLOW)/metal_figures_before.txt \
	    $(LAYOUT_TOOL) -no_init -exit flow/metal_figures.tcl > $(ECO2_FLOW)/metal_figures_before.log 2>&1 \
	    || { tail -5 $(ECO2_FLOW)/metal_figures_before.log; exit 1; }
	@cat $(ECO2_FLOW)/metal_figures_before.txt $(ECO2_FLOW)/metal_figures.txt
