# ----------------------------------------------------------------------
# checks.mk   Cell, fanout and latency checks, path class report
# ----------------------------------------------------------------------

CHECKS_DIR ?= $(BUILD_DIR)/checks
CELLS_DEF  ?= $(FLOW_RESULTS)/3_place.def

.PHONY: check-cells check-latency

# ======================================================================
# SLVT share and register fanout
# ======================================================================

# The routed layout is checked with CELLS_DEF=$(FLOW_RESULTS)/final.def.
check-cells: $(CELLS_DEF)
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/cells_$(notdir $(basename $(CELLS_DEF))).log; \
	env PLATFORM_DIR=$(PLATFORM_DIR) CELLS_DEF=$(CELLS_DEF) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_cells.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(Layout|PASS|FAIL|Cell check)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^Cell check passed' $$log; then \
	    echo "check-cells failed with exit status $$status ($$log)"; exit 1; \
	fi

# ======================================================================
# Latency
# ======================================================================

$(CHECKS_DIR)/workload.log: $(BENCH_DIR)/obj/meltwater_tb
	@mkdir -p $(CHECKS_DIR)
	$(BENCH_DIR)/obj/meltwater_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	    > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

check-latency: $(CHECKS_DIR)/workload.log
	$(PYTHON) scripts/check_latency.py $(CHECKS_DIR)/workload.log

# The latency view of the hand-off set, written only when the check passes
$(VIEWS_DIR)/meltwater_latency.txt: $(CHECKS_DIR)/workload.log scripts/check_latency.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/check_latency.py $(CHECKS_DIR)/workload.log --write $@

# ======================================================================
# Setup paths and hold cells by class
# ======================================================================

# The layout is read as it stands and never rebuilt here, so that the
# report can be pointed at a copy of another build through FLOW_RESULTS.
# An empty CLASSES_SPEF times a stage database on placement estimates.
# CLASSES_SIGNOFF, the parasitics folder of a sign-off run, times the
# layout on that run's extraction of each corner. CLASSES_GROUPS names a
# file of named endpoint groups whose worst setup paths are added.
CLASSES_DIR     ?= $(CHECKS_DIR)
CLASSES_DB      ?= $(FLOW_RESULTS)/6_finish.odb
CLASSES_SPEF    ?= $(FLOW_RESULTS)/final.spef
CLASSES_SIGNOFF ?=
CLASSES_GROUPS  ?=

.PHONY: report-classes
report-classes:
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set: include tools/tools.mk"; exit 1; }
	@for file in $(CLASSES_DB) $(CLASSES_SPEF); do \
	    test -f $$file || { echo "report-classes: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CLASSES_DIR)
	env $(FLOW_ENV) SCAN_ENABLE_FREE=0 FLOW_INPUT=$(CLASSES_DB) FLOW_OUTPUT=$(abspath $(CLASSES_DIR))/path_classes \
	    CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_SIGNOFF=$(CLASSES_SIGNOFF) CLASSES_GROUPS=$(CLASSES_GROUPS) \
	    $(LAYOUT_TOOL) -no_init -exit scripts/path_classes.tcl \
	    > $(CLASSES_DIR)/path_classes.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|classes written)' $(CLASSES_DIR)/path_classes.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^classes written' $(CLASSES_DIR)/path_classes.log; then \
	        tail -5 $(CLASSES_DIR)/path_classes.log; echo "report-classes failed with exit status $$status"; exit 1; \
	    fi

# ======================================================================
# Hold slack lost after the routed repair
# ======================================================================

# Every end within the listed limit after the hold repair on global-route
# parasitics, timed again on the final layout with its extraction.
HOLD_LOSS_DB   ?= $(FLOW_RESULTS)/6_finish.odb
HOLD_LOSS_SPEF ?= $(FLOW_RESULTS)/final.spef
HOLD_LOSS_ENDS ?= $(FLOW_RESULTS)/5_1_hold_ends.txt

.PHONY: report-hold-loss
report-hold-loss:
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	env $(FLOW_ENV) SCAN_ENABLE_FREE=0 FLOW_INPUT=$(HOLD_LOSS_DB) FLOW_OUTPUT=$(abspath $(CHECKS_DIR))/hold_loss \
	    HOLD_LOSS_SPEF=$(HOLD_LOSS_SPEF) HOLD_LOSS_ENDS=$(HOLD_LOSS_ENDS) \
	    $(LAYOUT_TOOL) -no_init -exit scripts/hold_loss.tcl > $(CHECKS_DIR)/hold_loss.log 2>&1; \
	    status=$$?; if [ $$status -ne 0 ] || ! grep -q '^hold loss written' $(CHECKS_DIR)/hold_loss.log; then \
	        tail -5 $(CHECKS_DIR)/hold_loss.log; echo "report-hold-loss failed with exit status $$status"; exit 1; \
	    fi
	@cat $(CHECKS_DIR)/hold_loss.rpt
