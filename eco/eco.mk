# ----------------------------------------------------------------------
# eco.mk   Release 1.2 output range as an ECO on release 1.1
# ----------------------------------------------------------------------

# ======================================================================
# Copies
# ======================================================================

# A copy is written into a fresh folder named after its stamp and then
# put in place by moving a link, so that a check that reads the copy
# while another make writes a new one sees the old copy or the new one
# whole, never a half-written or emptied folder. The copy before the
# last is removed; the last stays for a check that may still read it.
# $(1) the copy's link, $(2) its stamp, $(3) shell commands that fill the
# folder $$part
FRESH_COPY = hash=$$(sha256sum < $(2) | cut -c1-16); new=$(1)-$$hash; part=$$new.part.$$$$; \
    rm -rf $$part && mkdir -p $$part && { $(3); } && rm -rf $$new && mv $$part $$new \
    && previous=$$(readlink $(1) || true) && { [ -L $(1) ] || rm -rf $(1); } \
    && ln -s $$(basename $$new) $(1).link.$$$$ && mv -T $(1).link.$$$$ $(1) \
    && for old in $(1)-*; do \
        case $$(basename $$old) in $$(basename $$new)|$$previous|*.part.*) ;; *) rm -rf $$old ;; esac; done

# ======================================================================
# Patched copy of the sources
# ======================================================================

# The committed sources stay those of release 1.1. The change to the RTL,
# model and cases is a patch, applied to a copy of everything the build
# and the own checks read.
ECO_DIR      := $(BUILD_DIR)/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_PATCH    := eco/release_1_2.patch

# The release 1.2 patch rewrites the output stream's port list as release
# 1.1 had it before m_axis_tvalid took its own reset: the connection of
# that reset is taken out ahead of the patch and put back after it.
ECO_VALID_OUT := eco/reset_valid_out.patch
ECO_VALID_IN  := eco/reset_valid_in.patch
ECO_PREFIX   := eco1_
ECO_COPIED   := Makefile constraints design.json eco flow model rtl scripts tb tests tools
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth/$(TOP).v
ECO_PLAN     := $(ECO_FLOW)/eco.plan

ECO_TAR = tar -c --sort=name --mtime=@0 --owner=0 --group=0 --numeric-owner --exclude=build $(ECO_COPIED)

# The copy is made again only when the content of what it copies changes.
$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(ECO_TAR) | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Paths of the design file are given from the project's root, so the
# sign-off configuration reads the copy's design file through a rewrite.
$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	@$(call FRESH_COPY,$(ECO_SRC),$<,$(ECO_TAR) | tar -x -C $$part && patch -p1 -s -d $$part < $(ECO_VALID_OUT) \
	    && patch -p1 -s -d $$part < $(ECO_PATCH) && patch -p1 -s -d $$part < $(ECO_VALID_IN))
	$(PYTHON) eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

ECO_RTL_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join("$(ECO_SRC)/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

# ======================================================================
# Synthesis of the patched copy
# ======================================================================

# The same synthesis as release 1.1 into a folder of its own; it gives
# the cones that the ECO copies and the netlist that equivalence reads.
$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# ======================================================================
# Cones
# ======================================================================

ECO_LIBS = $(shell env PLATFORM_DIR=$(PLATFORM_DIR) tclsh eco/list_libs.tcl)

$(ECO_PLAN): $(ECO_SYNTH) $(FLOW_RESULTS)/final.v flow/eco_cones.py
	@mkdir -p $(ECO_FLOW)
	$(PYTHON) flow/eco_cones.py --old $(FLOW_RESULTS)/final.v --new $(ECO_SYNTH) \
	    $(addprefix --lib ,$(ECO_LIBS)) --prefix $(ECO_PREFIX) \
	    --plan $@.part --report $(ECO_FLOW)/eco_cones.rpt > $(ECO_FLOW)/eco_cones.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/eco_cones.log; exit 1; }
	mv $@.part $@
	@head -30 $(ECO_FLOW)/eco_cones.rpt

# ======================================================================
# Stages on the release 1.1 database
# ======================================================================

ECO_HOOKS  := tools/eco_hooks.tcl
ECO_COMMON := $(FLOW_COMMON) flow/settings_eco.tcl flow/eco_procs.tcl $(ECO_HOOKS)

# As flow_stage, in the ECO's folder; the first input is the database.
# Every stage here routes last into 5_2_route_drc.rpt, which the finish
# stage counts.
# $(1) stage name, $(2) script, $(3) inputs, $(4) output file
define eco_stage
$(ECO_FLOW)/$(1).stamp: $(3) flow/$(2) $(ECO_COMMON) $(FLOW_SDC) FORCE
	@mkdir -p $(ECO_FLOW)
	@{ sha256sum $(3) flow/$(2) $(ECO_COMMON) $(FLOW_SDC); \
	   $(LAYOUT_TOOL) -version; echo "$(PLATFORM_DIR) $(ECO_PREFIX)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(ECO_FLOW)/$(1).stamp
	@echo "ECO stage $(1)"
	@start=$$$$(date +%s.%N); \
	env $(FLOW_ENV) LAYOUT_HOOKS=$(ECO_HOOKS) FLOW_RESULTS=$(ECO_FLOW) SCAN_ENABLE_FREE=1 ECO_PLAN=$(ECO_PLAN) ECO_PREFIX=$(ECO_PREFIX) \
	    BASE_RESULTS=$(FLOW_RESULTS) ROUTE_DRC_REPORT=$(ECO_FLOW)/5_2_route_drc.rpt FLOW_INPUT=$(firstword $(3)) FLOW_OUTPUT=$(ECO_FLOW)/$(1) \
	    $(LAYOUT_TOOL) -no_init -exit flow/$(2) > $(ECO_FLOW)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/$(1).log; rm -f $$@; exit 1; }; \
	awk -v start=$$$$start -v stop=$$$$(date +%s.%N) 'BEGIN { printf "%-20s %7.1f s\n", "$(1)", stop - start }' \
	    > $(ECO_FLOW)/$(1).time
	@touch $$@
endef

$(eval $(call eco_stage,5_4_eco_change,eco_change.tcl,$(R)/6_finish.odb $(ECO_PLAN),$(ECO_FLOW)/5_4_eco_change.odb))
$(eval $(call eco_stage,5_5_eco_repair,eco_repair.tcl,$(ECO_FLOW)/5_4_eco_change.odb,$(ECO_FLOW)/5_5_eco_repair.odb))
$(eval $(call eco_stage,6_finish,finish.tcl,$(ECO_FLOW)/5_5_eco_repair.odb,$(ECO_FLOW)/6_finish.odb))

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/6_finish.odb
	@test -f $@

# The rules of the release flow serve the ECO's layout when pointed at its
# folder, with its last database taken as built.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_FLOW) BUILD_DIR=$(ECO_DIR) \
    -o $(ECO_FLOW)/6_finish.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.spef -o $(ECO_FLOW)/final.v

.PHONY: eco-layout eco-final
eco-layout: $(ECO_FLOW)/6_finish.odb
	@cat $(ECO_FLOW)/5_4_eco_change.summary $(ECO_FLOW)/5_5_eco_repair.summary $(ECO_FLOW)/6_finish.summary

# The sub-make takes the ECO's database as built and so cannot see it
# change; these rules, which can, remove what it would keep.
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/stream_gds.py
	rm -f $@
	@$(ECO_MAKE) $@

eco-final: eco-layout $(ECO_FLOW)/final.gds

# ======================================================================
# Views and equivalence
# ======================================================================

# The latency view comes from the patched copy's testbench.
ECO_BENCH = BENCH_DIR=$(ECO_DIR)/tb BENCH_FILES="$(wildcard $(ECO_SRC)/rtl/*.v) $(wildcard $(ECO_SRC)/tb/models/*.v) $(ECO_SRC)/tb/meltwater_tb.sv"

.PHONY: eco-views eco-equivalence
$(ECO_DIR)/views.stamp: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.spef $(VIEWS_SCRIPTS) $(VIEWS_SDC) $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/views
	@$(ECO_MAKE) $(ECO_BENCH) views
	touch $@

eco-views: eco-final $(ECO_DIR)/views.stamp
	@cat $(ECO_DIR)/views/check/abstract.rpt $(ECO_DIR)/views/check/liberty.rpt

# The routed netlist against the patched RTL's reference. Registers and
# clock gates are paired by name, so the copy that is compared has the
# ECO's prefix taken off theirs.
ECO_EQUIV_NETLIST := $(ECO_DIR)/equiv/final.v

eco-equivalence: eco-layout $(ECO_SYNTH)
	@mkdir -p $(dir $(ECO_EQUIV_NETLIST))
	perl -pe 's/^(\s*(?:SDF|DFF|ICG)\S*\s+\\)$(ECO_PREFIX)/$$1/' $(ECO_FLOW)/final.v > $(ECO_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    EQUIV_NETLIST=$(ECO_EQUIV_NETLIST)

# ======================================================================
# Own checks on the ECO layout
# ======================================================================

# Layout checks read the ECO's folder; the placed figures are those of
# the change stage's database before routing.
ECO_PLACED := $(ECO_FLOW)/5_4_eco_change.placed

.PHONY: eco-check-floorplan eco-check-cells-placed eco-check-cells-final eco-stage-share eco-stage-share-final \
        eco-clock-figures eco-classes eco-scan-shift eco-four-state eco-reset-output eco-test-enable eco-sram-order \
        eco-latency eco-model

eco-check-floorplan: eco-layout
	@$(ECO_MAKE) check-floorplan CHECK_DEF=$(ECO_FLOW)/final.def CHECK_CHAINS=$(ECO_FLOW)/scan_chains.txt

eco-check-cells-placed: eco-layout
	@$(ECO_MAKE) check-cells CELLS_DEF=$(ECO_PLACED).def

eco-check-cells-final: eco-layout
	@$(ECO_MAKE) check-cells CELLS_DEF=$(ECO_FLOW)/final.def

eco-stage-share: eco-layout
	env $(FLOW_ENV) FLOW_RESULTS=$(ECO_FLOW) FLOW_INPUT=$(ECO_PLACED).odb FLOW_OUTPUT=$(ECO_FLOW)/stage_share \
	    $(LAYOUT_TOOL) -no_init -exit flow/stage_share.tcl > $(ECO_FLOW)/stage_share.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|stages' $(ECO_FLOW)/stage_share.log; exit $$status

eco-stage-share-final: eco-layout
	@$(ECO_MAKE) check-stage-share-final

eco-clock-figures: eco-layout
	@$(ECO_MAKE) clock-figures

eco-classes: eco-layout
	@$(ECO_MAKE) report-classes

# The shift testbench reads its chain file from the build folder of the
# tree it runs in, so it runs in the copy with the ECO's chain record.
eco-scan-shift: eco-layout eco-source
	@mkdir -p $(ECO_SRC)/build/flow
	cp $(ECO_FLOW)/scan_chains.txt $(ECO_SRC)/build/flow/scan_chains.txt
	@$(MAKE) --no-print-directory -C $(ECO_SRC) scan-shift SCAN_SIM_NETLIST=$(abspath $(ECO_FLOW)/final.v)

# Checks of the RTL and model run inside the patched copy.
eco-four-state eco-reset-output eco-test-enable eco-sram-order eco-latency eco-model: eco-source
	@$(MAKE) --no-print-directory -C $(ECO_SRC) $(patsubst eco-%,%,$(subst eco-latency,eco-check-latency,$@))

# ======================================================================
# Sign-off of the ECO
# ======================================================================

ECO_SIGNOFF_CONFIG := signoff/meltwater_eco1.toml

.PHONY: eco-signoff-front eco-signoff-mutants eco-signoff-run
eco-signoff-front: eco-source eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/eco_front

eco-signoff-mutants: eco-source eco-synth
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/eco_mutants

eco-signoff-run: eco-views
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/eco_full $(SIGNOFF_FLAGS)

# Clock arrival of every new flip-flop against the release 1.1 registers
.PHONY: eco-tap-figures
eco-tap-figures: eco-layout
	env $(FLOW_ENV) FLOW_RESULTS=$(ECO_FLOW) SCAN_ENABLE_FREE=0 ECO_PREFIX=$(ECO_PREFIX) FLOW_INPUT=$(ECO_FLOW)/6_finish.odb \
	    FLOW_OUTPUT=$(ECO_FLOW)/eco_clock_taps TAP_FIGURES_SPEF=$(ECO_FLOW)/final.spef \
	    $(LAYOUT_TOOL) -no_init -exit flow/eco_clock_taps.tcl > $(ECO_FLOW)/eco_clock_taps.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(ECO_FLOW)/eco_clock_taps.log || tail -5 $(ECO_FLOW)/eco_clock_taps.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(ECO_FLOW)/eco_clock_taps.log

# ======================================================================
# Picture
# ======================================================================

# The placement of the ECO layout with its cells marked, for the record
ECO_PICTURE := doc/images/eco_1_2.png

.PHONY: eco-picture
eco-picture: eco-layout flow/eco_picture.py
	$(PYTHON) flow/eco_picture.py --def $(ECO_FLOW)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	    --prefix $(ECO_PREFIX) --fill FILLER --fill TAPCELL --out $(ECO_PICTURE)
	@$(ECO_MAKE) picture ROUTED_PICTURE=doc/images/routed_1_2.png
