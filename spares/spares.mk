# ----------------------------------------------------------------------
# spares.mk   Release 1.4 spare cells on the release 1.2 layout
# ----------------------------------------------------------------------

# The revision adds no RTL change: it starts from the final database of
# the release 1.2 ECO and keeps that release's sources and synthesis.
SPARE_DIR     := $(BUILD_DIR)/spares
SPARE_FLOW    := $(SPARE_DIR)/flow
SPARE_PREFIX  := spare_
SPARE_FIX     := spare_fix_
SPARE_COMMON  := $(ECO_COMMON) flow/settings_spares.tcl flow/spare_procs.tcl

# ======================================================================
# Stages on the release 1.2 database
# ======================================================================

# As eco_stage, in the revision's folder; the first input is the database.
# $(1) stage name, $(2) script, $(3) inputs, $(4) output file
define spare_stage
$(SPARE_FLOW)/$(1).stamp: $(3) flow/$(2) $(SPARE_COMMON) $(FLOW_SDC) FORCE
	@mkdir -p $(SPARE_FLOW)
	@{ sha256sum $(3) flow/$(2) $(SPARE_COMMON) $(FLOW_SDC); \
	   $(LAYOUT_TOOL) -version; echo "$(PLATFORM_DIR) $(SPARE_FIX)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(SPARE_FLOW)/$(1).stamp
	@echo "Spare stage $(1)"
	@start=$$$$(date +%s.%N); \
	env $(FLOW_ENV) LAYOUT_HOOKS=$(ECO_HOOKS) FLOW_RESULTS=$(SPARE_FLOW) SCAN_ENABLE_FREE=1 ECO_PREFIX=$(SPARE_FIX) SPARE_PREFIX=$(SPARE_PREFIX) \
	    SPARE_BASE_SPEF=$(ECO_FLOW)/final.spef ROUTE_DRC_REPORT=$(SPARE_FLOW)/5_2_route_drc.rpt FLOW_INPUT=$(firstword $(3)) FLOW_OUTPUT=$(SPARE_FLOW)/$(1) \
	    $(LAYOUT_TOOL) -no_init -exit flow/$(2) > $(SPARE_FLOW)/$(1).log 2>&1 \
	    || { tail -20 $(SPARE_FLOW)/$(1).log; rm -f $$@; exit 1; }; \
	awk -v start=$$$$start -v stop=$$$$(date +%s.%N) 'BEGIN { printf "%-20s %7.1f s\n", "$(1)", stop - start }' \
	    > $(SPARE_FLOW)/$(1).time
	@touch $$@
endef

$(eval $(call spare_stage,5_6_spare_place,spare_place.tcl,$(ECO_FLOW)/6_finish.odb $(ECO_FLOW)/final.spef,$(SPARE_FLOW)/5_6_spare_place.odb))
$(eval $(call spare_stage,5_7_spare_repair,eco_repair.tcl,$(SPARE_FLOW)/5_6_spare_place.odb,$(SPARE_FLOW)/5_7_spare_repair.odb))
$(eval $(call spare_stage,6_finish,finish.tcl,$(SPARE_FLOW)/5_7_spare_repair.odb,$(SPARE_FLOW)/6_finish.odb))

$(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.v $(SPARE_FLOW)/final.spef: $(SPARE_FLOW)/6_finish.odb
	@test -f $@

# The revision leaves the scan chains of release 1.2 as they are, so its
# chain record is that release's, which the floorplan check holds the
# layout to.
$(SPARE_FLOW)/scan_chains.txt: $(ECO_FLOW)/6_finish.odb
	@mkdir -p $(SPARE_FLOW)
	cp $(ECO_FLOW)/scan_chains.txt $@

# The rules of the release flow serve the spare layout when pointed at its
# folder, with its last database taken as built.
SPARE_MAKE = env SPARE_PREFIX=$(SPARE_PREFIX) $(MAKE) --no-print-directory FLOW_RESULTS=$(SPARE_FLOW) BUILD_DIR=$(SPARE_DIR) \
    -o $(SPARE_FLOW)/6_finish.odb -o $(SPARE_FLOW)/final.def -o $(SPARE_FLOW)/final.spef -o $(SPARE_FLOW)/final.v

.PHONY: spare-place spare-layout spare-final
spare-place: $(SPARE_FLOW)/5_6_spare_place.odb
	@cat $(SPARE_FLOW)/5_6_spare_place.summary

spare-layout: $(SPARE_FLOW)/6_finish.odb
	@cat $(SPARE_FLOW)/5_6_spare_place.summary $(SPARE_FLOW)/5_7_spare_repair.summary $(SPARE_FLOW)/6_finish.summary

$(SPARE_FLOW)/final.gds: $(SPARE_FLOW)/final.def flow/stream_gds.py
	rm -f $@
	@$(SPARE_MAKE) $@

spare-final: spare-layout $(SPARE_FLOW)/final.gds

# ======================================================================
# Clock taps
# ======================================================================

# Slack of the release 1.2 ends on every tapped net before and after, and
# the spare flip-flops' arrival against the register spread
SPARE_TAP_DB   ?= $(SPARE_FLOW)/6_finish.odb
SPARE_TAP_SPEF ?= $(SPARE_FLOW)/final.spef

.PHONY: spare-tap-figures
spare-tap-figures: $(SPARE_TAP_DB)
	env $(FLOW_ENV) FLOW_RESULTS=$(SPARE_FLOW) SCAN_ENABLE_FREE=1 SPARE_PREFIX=$(SPARE_PREFIX) FLOW_INPUT=$(SPARE_TAP_DB) \
	    FLOW_OUTPUT=$(SPARE_FLOW)/spare_taps TAP_FIGURES_SPEF=$(SPARE_TAP_SPEF) SPARE_TAP_RECORD=$(SPARE_FLOW)/spare_taps.txt \
	    $(LAYOUT_TOOL) -no_init -exit flow/spare_taps.tcl > $(SPARE_FLOW)/spare_taps.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(SPARE_FLOW)/spare_taps.log || tail -5 $(SPARE_FLOW)/spare_taps.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(SPARE_FLOW)/spare_taps.log

# ======================================================================
# Views and equivalence
# ======================================================================

.PHONY: spare-views spare-equivalence
$(SPARE_DIR)/views.stamp: $(SPARE_FLOW)/final.gds $(SPARE_FLOW)/final.spef $(VIEWS_SCRIPTS) $(VIEWS_SDC) $(ECO_DESIGN)
	rm -rf $(SPARE_DIR)/views
	@$(SPARE_MAKE) $(ECO_BENCH) views
	touch $@

spare-views: spare-final $(SPARE_DIR)/views.stamp
	@cat $(SPARE_DIR)/views/check/abstract.rpt $(SPARE_DIR)/views/check/liberty.rpt

# The routed netlist against the release 1.2 RTL, with the ECO's prefix
# taken off its registers as for release 1.2. The spare flip-flops drive
# nothing and stay as they are.
SPARE_EQUIV_NETLIST := $(SPARE_DIR)/equiv/final.v

spare-equivalence: spare-layout $(ECO_SYNTH)
	@mkdir -p $(dir $(SPARE_EQUIV_NETLIST))
	perl -pe 's/^(\s*(?:SDF|DFF|ICG)\S*\s+\\)$(ECO_PREFIX)/$$1/' $(SPARE_FLOW)/final.v > $(SPARE_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory equivalence BUILD_DIR=$(SPARE_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	    EQUIV_NETLIST=$(SPARE_EQUIV_NETLIST)

# ======================================================================
# Own checks on the spare layout
# ======================================================================

# The placed figures are those of the spare stage before routing.
SPARE_PLACED := $(SPARE_FLOW)/5_6_spare_place.placed
SPARE_CHECKS := CHECK_SPARE_PREFIX=$(SPARE_PREFIX) CHECK_SPARE_FIX_PREFIX=$(SPARE_FIX) CHECK_SPARE_GROUP_CELLS=17 \
                CHECK_SPARE_DISTANCE=$$(sed -n 's/^set spare_distance_limit *//p' flow/settings_spares.tcl)

.PHONY: spare-check-floorplan spare-check-cells-placed spare-check-cells-final spare-stage-share \
        spare-stage-share-final spare-clock-figures spare-scan-shift

spare-check-floorplan: spare-layout $(SPARE_FLOW)/scan_chains.txt
	@$(SPARE_MAKE) check-floorplan CHECK_DEF=$(SPARE_FLOW)/final.def CHECK_CHAINS=$(SPARE_FLOW)/scan_chains.txt $(SPARE_CHECKS)

spare-check-cells-placed: spare-layout
	@$(SPARE_MAKE) check-cells CELLS_DEF=$(SPARE_PLACED).def

spare-check-cells-final: spare-layout
	@$(SPARE_MAKE) check-cells CELLS_DEF=$(SPARE_FLOW)/final.def

spare-stage-share: spare-layout
	env $(FLOW_ENV) SPARE_PREFIX=$(SPARE_PREFIX) FLOW_RESULTS=$(SPARE_FLOW) FLOW_INPUT=$(SPARE_PLACED).odb \
	    FLOW_OUTPUT=$(SPARE_FLOW)/stage_share $(LAYOUT_TOOL) -no_init -exit flow/stage_share.tcl > $(SPARE_FLOW)/stage_share.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|stages' $(SPARE_FLOW)/stage_share.log; exit $$status

spare-stage-share-final: spare-layout
	@$(SPARE_MAKE) check-stage-share-final

spare-clock-figures: spare-layout
	@$(SPARE_MAKE) clock-figures
	@$(MAKE) --no-print-directory spare-tap-figures

# The shift testbench reads its chain record from the build folder of the
# tree it runs in, so it runs in the ECO's copy, whose record the spare
# layout keeps.
spare-scan-shift: spare-layout eco-source $(SPARE_FLOW)/scan_chains.txt
	@mkdir -p $(ECO_SRC)/build/flow
	cp $(SPARE_FLOW)/scan_chains.txt $(ECO_SRC)/build/flow/scan_chains.txt
	@$(MAKE) --no-print-directory -C $(ECO_SRC) scan-shift SCAN_SIM_NETLIST=$(abspath $(SPARE_FLOW)/final.v)

# Unconstrained ends in the functional mode, spares listed by prefix. The
# fault run frees the clock pin of a release 1.2 register and must fail.
SPARE_UNCONSTRAINED = env $(FLOW_ENV) SPARE_PREFIX=$(SPARE_PREFIX) FLOW_RESULTS=$(SPARE_FLOW) SCAN_ENABLE_FREE=0 \
    FLOW_INPUT=$(SPARE_FLOW)/6_finish.odb UNCONSTRAINED_SPEF=$(SPARE_FLOW)/final.spef
SPARE_FAULT_PIN := u_interpolator.across_sum[9]$$_DFF_P_/CLK

.PHONY: spare-unconstrained spare-unconstrained-fault
spare-unconstrained: spare-layout
	$(SPARE_UNCONSTRAINED) FLOW_OUTPUT=$(SPARE_FLOW)/unconstrained \
	    $(LAYOUT_TOOL) -no_init -exit flow/unconstrained_ends.tcl > $(SPARE_FLOW)/unconstrained.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(SPARE_FLOW)/unconstrained.log || tail -5 $(SPARE_FLOW)/unconstrained.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS' $(SPARE_FLOW)/unconstrained.log

spare-unconstrained-fault: spare-layout
	$(SPARE_UNCONSTRAINED) FLOW_OUTPUT=$(SPARE_FLOW)/unconstrained_fault UNCONSTRAINED_FAULT_PIN='$(SPARE_FAULT_PIN)' \
	    $(LAYOUT_TOOL) -no_init -exit flow/unconstrained_ends.tcl > $(SPARE_FLOW)/unconstrained_fault.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|across_sum' $(SPARE_FLOW)/unconstrained_fault.log; \
	    [ $$status -ne 0 ] && grep -q '^FAIL' $(SPARE_FLOW)/unconstrained_fault.log \
	        && grep -q 'across_sum\[9\]' $(SPARE_FLOW)/unconstrained_fault.log \
	        && echo "fault seen: the check fails on a register with its clock freed"

# The floorplan check must fail on a whole group deleted (distance), a
# cell of a group deleted and a spare in the keep-out.
SPARE_FAULT_DIR := $(SPARE_DIR)/floorplan_faults

.PHONY: spare-floorplan-faults
spare-floorplan-faults: spare-layout $(SPARE_FLOW)/scan_chains.txt spares/faults/floorplan_faults.py
	$(PYTHON) spares/faults/floorplan_faults.py --def $(SPARE_FLOW)/final.def --group c10r1 --cell spare_c05r1_xor \
	    --moved spare_c01r1_nand0 --at "90396 75330" --out $(SPARE_FAULT_DIR)
	@failed=0; \
	for fault in group_deleted:spare-distance cell_deleted:spare-groups in_keepout:spare-blockage; do \
	    name=$${fault%%:*}; check=$${fault##*:}; log=$(SPARE_FAULT_DIR)/$$name.log; \
	    $(SPARE_MAKE) check-floorplan CHECK_DEF=$(SPARE_FAULT_DIR)/$$name.def CHECK_CHAINS=$(SPARE_FLOW)/scan_chains.txt \
	        $(SPARE_CHECKS) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL  $$check " $$log; then \
	        echo "fault $$name: $$(grep "^FAIL  $$check " $$log | tr -s ' ')"; \
	    else \
	        echo "FAULT NOT SEEN: $$name (exit $$status, $$log)"; failed=1; \
	    fi; \
	done; exit $$failed

# ======================================================================
# Sign-off and picture
# ======================================================================

SPARE_SIGNOFF_CONFIG := signoff/meltwater_spares.toml

.PHONY: spare-signoff-run spare-picture
spare-signoff-run: spare-views
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/spares_full $(SIGNOFF_FLAGS)

# The spare layout's placement with the spare groups marked
SPARE_PICTURE := doc/images/spares_1_4.png

spare-picture: spare-layout flow/eco_picture.py
	$(PYTHON) flow/eco_picture.py --def $(SPARE_FLOW)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	    --prefix $(SPARE_PREFIX) --fill FILLER --fill TAPCELL --out $(SPARE_PICTURE)
