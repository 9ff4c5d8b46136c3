# ----------------------------------------------------------------------
# tools.mk   Tool names, versions and their rules
# ----------------------------------------------------------------------

# ======================================================================
# Tools and versions
# ======================================================================

SYNTH_TOOL          := gatesyn
LAYOUT_TOOL         := laypnr
SIM_TOOL            := poppy
EQUIV_TOOL          := eqcheck

SYNTH_TOOL_VERSION  := 0.19.0
LAYOUT_TOOL_VERSION := 0.25.0
SIM_TOOL_VERSION    := 2026-12-14
EQUIV_TOOL_VERSION  := 0.14.0

# The stock flow takes the router's full path as OPENROAD_EXE.
LAYOUT_TOOL_EXE     := $(shell command -v $(LAYOUT_TOOL))

# ======================================================================
# Design inputs
# ======================================================================

TOP        ?= meltwater
BUILD_DIR  ?= build
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_SDC_DIR := /opt/signoff

# ======================================================================
# Libraries, SS corner
# ======================================================================

# The first flavour gives the flip-flops, clock gates and clock buffers.
SYNTH_VT       ?= L SL
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM

# The SRAM's Liberty is in ns, so it comes after the cells, whose first
# file sets the units.
SYNTH_LIB_FILES := \
    $(foreach vt,$(SYNTH_VT), \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
        $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib

SYNTH_LEF_FILES := \
    $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram_256x128.lef

# The platform's own bars, scan flip-flops (swapped in at layout), the
# flip-flops that have no scan twin, and the sequential cells of every
# flavour but the first.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
    $(foreach vt,$(wordlist 2,$(words $(SYNTH_VT)),$(SYNTH_VT)),*DFF*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR          := $(BUILD_DIR)/synth
SYNTH_NETLIST      := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC          := constraints/meltwater_func.sdc
SYNTH_STAGES       := $(SYNTH_DIR)/stages
SYNTH_REF          := $(SYNTH_DIR)/$(TOP)_ref.v
SYNTH_REF_FINDINGS := $(SYNTH_DIR)/$(TOP)_ref.findings
SYNTH_LOG          := $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_REF)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(SYNTH_LIB_FILES)" \
	    "$(SYNTH_LEF_FILES)" "$(SYNTH_DONT_USE)" $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	    || { tail -20 $(SYNTH_LOG); exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_LOG) || true
	@cat $(SYNTH_DIR)/cells.rpt

# Reference for the equivalence check, without the scan outputs, which
# the RTL ties low and the stitched chains drive
$(SYNTH_REF): $(RTL_FILES) tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIB_FILES)) --remove-port scan_out \
	    -o $@ --findings $(SYNTH_REF_FINDINGS) $(RTL_FILES)

# ======================================================================
# Equivalence of a netlist with the RTL
# ======================================================================

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with its inputs
# one folder below.
EQUIV_NETLIST ?= $(BUILD_DIR)/flow/place.v
EQUIV_NAME    ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_WORK     = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/eqcheck/$(EQUIV_NAME)
EQUIV_WALL_S  ?= 3600

# The synthesis stages guide the pairing of registers. A netlist whose
# logic came from another synthesis run, as a metal-only change on an
# earlier release, is checked without them (EQUIV_HINTS=0), because
# eqcheck then finds no relation between the registers and gives no answer.
EQUIV_HINTS   ?= 1
comma         := ,
space         := $(subst ,, )

# Drops scan_out from the module header and turns its declaration into
# a wire, for a copy of a netlist with stitched chains.
EQUIV_DROP_SCAN_OUT := perl -0777 -pe ' \
    s/(module\s+$(TOP)\s*\()([^;]*?)\);/($$m, $$h) = ($$1, $$2); $$h =~ s{,\s*scan_out\b}{}; $$h =~ s{\bscan_out\s*,\s*}{}; "$$m$$h);"/e; \
    s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m'

# Where the reference holds an x, such as a read past the end of a
# vector, synthesis was free to choose the value, so the job then lets an
# x of the reference match any value.
.PHONY: eqcheck
eqcheck: $(SYNTH_REF) $(SYNTH_NETLIST)
	@test -f $(EQUIV_NETLIST) || { echo "eqcheck: $(EQUIV_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
	cp $(SYNTH_REF) $(SYNTH_REF).boxes $(EQUIV_WORK)/in/
	$(if $(filter 1,$(EQUIV_HINTS)),cp -r $(SYNTH_STAGES) $(EQUIV_WORK)/in/stages)
	$(EQUIV_DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_WORK)/in/netlist.v
	@grep -q 'output.*scan_out' $(EQUIV_WORK)/in/netlist.v && { echo "eqcheck: scan_out is still an output"; exit 1; } || true
	@{ \
	    echo "input_paths:"; \
	    echo "  - ['in/$(notdir $(SYNTH_REF))', 'in/$(notdir $(SYNTH_REF)).boxes']"; \
	    echo "  - ['in/netlist.v', 'in/$(notdir $(SYNTH_REF)).boxes']"; \
	    echo "verilog_design1_top: '$(TOP)'"; \
	    echo "verilog_design2_top: '$(TOP)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SYNTH_LIB_FILES))))]"; \
	    echo "mode: replace"; \
	    if grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_REF_FINDINGS); \
	        then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    echo "constants: {scan_en: 0}"; \
	    $(if $(filter 1,$(EQUIV_HINTS)),echo "hints: ['in/stages']";) \
	    echo "threads: 8"; \
	    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_WORK)/job.yaml
	cd $(EQUIV_WORK) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log; exit $$status

# ======================================================================
# Versions
# ======================================================================

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

# ======================================================================
# Checks of the RTL in the simulator
# ======================================================================

# $(1) folder, $(2) files, $(3) top module, $(4) lines of the log to
# print, $(5) the line that passes the check. The check passes only when
# the simulator exits with 0 and the log holds that line.
define rtl_sim_check
	@mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(SIM_TOOL) sim -f $(1)/files.f --top $(3) --seed 1 > $(1)/run.log 2>&1; \
	    status=$$?; grep -E '$(4)' $(1)/run.log; \
	    [ $$status -eq 0 ] && grep -q '^$(5)' $(1)/run.log
endef

# ======================================================================
# Four-state reset check
# ======================================================================

# Every register and SRAM word starts unknown; after a reset of the minimum
# length no control output may be unknown, with and without traffic.
FOUR_STATE_DIR   := $(BUILD_DIR)/four_state
FOUR_STATE_FILES  = $(RTL_FILES) $(wildcard tb/models/*.v) tests/four_state/reset_tb.sv

.PHONY: four-state
four-state:
	$(call rtl_sim_check,$(FOUR_STATE_DIR),$(FOUR_STATE_FILES),reset_tb,unknown|FOUR-STATE,FOUR-STATE PASS)

# ======================================================================
# Beats due at a reset
# ======================================================================

# Resets of one to three edges with a read command one to three cycles
# ahead of them, in a running frame: m_axis_tvalid must stay low from the
# edge that first samples rst_n low until new beats are accepted.
RESET_OUTPUT_DIR   := $(BUILD_DIR)/reset_output
RESET_OUTPUT_FILES  = $(RTL_FILES) $(wildcard tb/models/*.v) tests/reset_output/reset_output_tb.sv

.PHONY: reset-output
reset-output:
	$(call rtl_sim_check,$(RESET_OUTPUT_DIR),$(RESET_OUTPUT_FILES),reset_output_tb,^reset |RESET-OUTPUT,RESET-OUTPUT PASS)

# ======================================================================
# Test enable of the clock gates
# ======================================================================

# One edge with scan_en high while the beat register holds a read with a
# known value field. Every configuration word, the pointer and the frame
# count must read back as loaded through its opened gate.
TEST_ENABLE_DIR   := $(BUILD_DIR)/test_enable
TEST_ENABLE_FILES  = $(RTL_FILES) $(wildcard tb/models/*.v) tests/test_enable/test_enable_tb.sv

.PHONY: test-enable
test-enable:
	$(call rtl_sim_check,$(TEST_ENABLE_DIR),$(TEST_ENABLE_FILES),test_enable_tb,predicted|status beats|stray|tready|test enable|TEST-ENABLE,TEST-ENABLE PASS)

# ======================================================================
# SRAM access order
# ======================================================================

# Every bench run again, with a monitor in each of the eight SRAM models
# that checks the order of reads and writes of every word. A run passes
# only if the bench passes and all eight monitors pass.
SRAM_ORDER_DIR    := $(BUILD_DIR)/sram_order
SRAM_ORDER_FILES   = $(RTL_FILES) $(wildcard tb/models/*.v) tests/sram_order/sram_order_monitor.sv \
                     tb/meltwater_tb.sv
SRAM_ORDER_MODELS := 8

.PHONY: sram-order
sram-order:
	@mkdir -p $(SRAM_ORDER_DIR)
	@printf '%s\n' $(SRAM_ORDER_FILES) > $(SRAM_ORDER_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(SRAM_ORDER_DIR)/run.$$(echo $$run | tr '=,' '-_').log; \
	    $(SIM_TOOL) sim -f $(SRAM_ORDER_DIR)/files.f -DSRAM_ORDER_CHECK --top meltwater_tb --seed 1 \
	        $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; passes=$$(grep -c '^SRAM ORDER PASS' $$log); \
	    if [ $$status -eq 0 ] && [ $$passes -eq $(SRAM_ORDER_MODELS) ] && grep -q '^BENCH PASS' $$log \
	            && ! grep -q 'SRAM ORDER FAIL\|BENCH FAIL' $$log; then \
	        echo "pass  $$run"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$run ($$log, exit $$status, $$passes monitors passed)"; \
	        grep -m 3 'FAIL' $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "SRAM ORDER PASS"; else echo "SRAM ORDER FAIL: $$failed runs"; exit 1; fi

# ======================================================================
# Names the rest of the repository uses
# ======================================================================

.PHONY: equivalence check-tools
equivalence: eqcheck

check-tools:
	@for tool in signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) openroad verilator yosys sby yices-smt2; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing ASAP7 platform under FLOW_HOME"; exit 1; }
	@echo "tools present"

# ======================================================================
# Scan shift simulation of the placed netlist
# ======================================================================

# A random pattern is shifted through all eight chains at 5 ns and compared
# at every scan_out, by each chain's length and inversion.
SCAN_SIM_DIR     := $(BUILD_DIR)/scan_sim
SCAN_SIM_NETLIST ?= $(BUILD_DIR)/flow/place.v

.PHONY: scan-shift
scan-shift: $(SCAN_SIM_NETLIST)
	$(PYTHON) scripts/scan_sim_inputs.py --cells $(ASAP7_DIR)/verilog/stdcell \
	    --chains $(BUILD_DIR)/flow/scan_chains.txt --out $(SCAN_SIM_DIR) --netlist $(SCAN_SIM_NETLIST) \
	    --extra tb/models/fakeram_256x128.v tests/scan/scan_shift_tb.sv
	$(SIM_TOOL) sim -f $(SCAN_SIM_DIR)/files.f --top scan_shift_tb --seed 1 -nospecify > $(SCAN_SIM_DIR)/run.log 2>&1; \
	    status=$$?; grep -E 'scan shift|SCAN SHIFT|^chain' $(SCAN_SIM_DIR)/run.log; exit $$status

# Sequential check of mutant 95 against the RTL
include tools/mutant95/mutant95.mk
