# ----------------------------------------------------------------------
# mutant95.mk   Sequential equivalence check of mutant 95
# ----------------------------------------------------------------------

# ======================================================================
# Inputs and folders
# ======================================================================

MUTANT95_TOOLS   := tools/mutant95
MUTANT95_PATCH   ?= $(MUTANT95_TOOLS)/mutant95.patch
MUTANT95_SCOPE   ?= unit
MUTANT95_WALL_S  ?= 3600
MUTANT95_THREADS ?= 8

# MUTANT95_PATCH=$(MUTANT95_TOOLS)/control.patch gives a mutant that the
# bench catches, on which the rule must fail.

# The checker refuses a path through a symbolic link, so the folder is
# resolved, and its inputs lie one folder below its working folder.
MUTANT95_DIR     ?= $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/mutant95
MUTANT95_GOLDEN  := $(MUTANT95_DIR)/golden
MUTANT95_MUTANT  := $(MUTANT95_DIR)/mutant
MUTANT95_SYNTH   := $(MUTANT95_DIR)/synth
MUTANT95_WORK    := $(MUTANT95_DIR)/eqcheck

# ======================================================================
# Scope: the whole block, or the pass 3 store alone
# ======================================================================

# The change lies inside the pass 3 store, which reaches the rest of the
# block through its ports and its two macros only, so the unit covers
# every point that the change can reach.
ifeq ($(MUTANT95_SCOPE),block)
MUTANT95_TOP          := $(TOP)
MUTANT95_FILES         = $(RTL_FILES)
MUTANT95_EXTRA        :=
MUTANT95_RESET        := {rst_n: 0}
MUTANT95_RESET_CYCLES := 3
MUTANT95_CONSTANTS    := {scan_en: 0}
else
MUTANT95_TOP          := mutant95_unit
MUTANT95_FILES        := rtl/mw_sram.v rtl/mw_clock_gate.v rtl/mw_stage_position.v rtl/mw_pass_store.v
MUTANT95_EXTRA        := $(MUTANT95_TOOLS)/pass_store_unit.v
MUTANT95_RESET        := {reset: 1}
MUTANT95_RESET_CYCLES := 1
MUTANT95_CONSTANTS    :=
endif

MUTANT95_FINDINGS := $(MUTANT95_WORK)/in/golden.findings

# ======================================================================
# Check
# ======================================================================

# Both copies get the idle pin patch, so an idle macro shows the same
# pins in both. The rule passes only on the checker's exit 0.
.PHONY: mutant-95
mutant-95:
	rm -rf $(MUTANT95_DIR)
	mkdir -p $(MUTANT95_GOLDEN) $(MUTANT95_MUTANT) $(MUTANT95_SYNTH) $(MUTANT95_WORK)/in
	cp -r rtl $(MUTANT95_GOLDEN)/
	cp -r rtl $(MUTANT95_MUTANT)/
	patch -s -d $(MUTANT95_GOLDEN) -p1 < $(MUTANT95_TOOLS)/idle_pins.patch
	patch -s -d $(MUTANT95_MUTANT) -p1 < $(MUTANT95_TOOLS)/idle_pins.patch
	patch -s -d $(MUTANT95_MUTANT) -p1 < $(MUTANT95_PATCH)

	$(SYNTH_TOOL) ref --top $(MUTANT95_TOP) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	    -o $(MUTANT95_WORK)/in/golden.v --findings $(MUTANT95_FINDINGS) \
	    $(addprefix $(MUTANT95_GOLDEN)/,$(MUTANT95_FILES)) $(MUTANT95_EXTRA) \
	    > $(MUTANT95_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT95_DIR)/ref.log; exit 1; }

ifeq ($(MUTANT95_SCOPE),block)
	$(MAKE) --no-print-directory $(MUTANT95_SYNTH)/$(TOP).v BUILD_DIR=$(MUTANT95_DIR) \
	    RTL_FILES="$(addprefix $(MUTANT95_MUTANT)/,$(RTL_FILES))"
else
	$(SYNTH_TOOL) $(MUTANT95_TOOLS)/unit_synth.tcl $(MUTANT95_SYNTH) "$(SYNTH_LIB_FILES)" \
	    "$(SYNTH_DONT_USE)" $(addprefix $(MUTANT95_MUTANT)/,$(MUTANT95_FILES)) $(MUTANT95_EXTRA) \
	    > $(MUTANT95_SYNTH)/synth.log 2>&1 || { tail -20 $(MUTANT95_SYNTH)/synth.log; exit 1; }
endif
	cp $(MUTANT95_SYNTH)/$(MUTANT95_TOP).v $(MUTANT95_WORK)/in/netlist.v
	cp -r $(MUTANT95_SYNTH)/stages $(MUTANT95_WORK)/in/stages

	@{ \
	    echo "input_paths:"; \
	    echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/golden.v.boxes']"; \
	    echo "verilog_design1_top: '$(MUTANT95_TOP)'"; \
	    echo "verilog_design2_top: '$(MUTANT95_TOP)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SYNTH_LIB_FILES))))]"; \
	    echo "mode: reset"; \
	    echo "reset: $(MUTANT95_RESET)"; \
	    echo "reset_cycles: $(MUTANT95_RESET_CYCLES)"; \
	    if grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT95_FINDINGS); \
	        then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    if [ -n "$(MUTANT95_CONSTANTS)" ]; then echo "constants: $(MUTANT95_CONSTANTS)"; fi; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(MUTANT95_THREADS)"; \
	    echo "budget_wall_s: $(MUTANT95_WALL_S)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'eqcheck.log'"; \
	    echo "trace_vcd: 'difference.vcd'"; \
	} > $(MUTANT95_WORK)/job.yaml

	cd $(MUTANT95_WORK) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log; exit $$status
