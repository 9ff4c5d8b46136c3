# ----------------------------------------------------------------------
# checks.mk   Cell, fanout and latency checks of the project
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

check-latency: $(BENCH_DIR)/obj/meltwater_tb
	@mkdir -p $(CHECKS_DIR)
	$(BENCH_DIR)/obj/meltwater_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	    > $(CHECKS_DIR)/workload.log 2>&1 || { tail -20 $(CHECKS_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/check_latency.py $(CHECKS_DIR)/workload.log
