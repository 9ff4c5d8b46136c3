# ----------------------------------------------------------------------
# views.mk   Hand-off views of the routed block
# ----------------------------------------------------------------------

# ======================================================================
# Inputs and outputs
# ======================================================================

FLOW_RESULTS ?= build/flow
BUILD_DIR    ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWS_SDC    ?= constraints/meltwater_func.sdc
VIEWS_DIR    := $(BUILD_DIR)/views

VIEWS_DB      := $(FLOW_RESULTS)/6_finish.odb
VIEWS_SPEF    := $(FLOW_RESULTS)/final.spef
VIEWS_SCRIPTS := flow/views.tcl flow/settings.tcl flow/settings_route.tcl flow/views.mk

# Small views are committed; the layout, netlist and parasitics are
# built only. The latency view is written by the latency check.
VIEWS_COMMITTED := meltwater.lef meltwater_ss.lib meltwater_ff.lib meltwater.sdc meltwater_pins.txt \
                   meltwater_latency.txt
VIEWS_BUILT     := $(VIEWS_COMMITTED) meltwater.gds meltwater.v meltwater.spef

# The finish stage writes the parasitics with its database.
$(VIEWS_SPEF): $(VIEWS_DB)
	@test -f $@

# ======================================================================
# Sessions
# ======================================================================

# Each view is written in a session of its own, with one corner at most.
# $(1) log name, $(2) script, $(3) environment of its own, $(4) outputs
define view_session
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/check
	@echo "Views $(1)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_RESULTS=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(VIEWS_SDC) \
	    SCAN_ENABLE_FREE=0 $(3) $(LAYOUT_TOOL) -no_init -exit flow/$(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/$(1).log; rm -f $(4); exit 1; }
endef

$(VIEWS_DIR)/meltwater.lef $(VIEWS_DIR)/meltwater_pins.txt &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call view_session,abstract,views.tcl,VIEW=abstract,$(VIEWS_DIR)/meltwater.lef $(VIEWS_DIR)/meltwater_pins.txt)

# The timing models leave out the inputs' driving cell.
$(VIEWS_DIR)/meltwater_ss.lib $(VIEWS_DIR)/check/flat_ss.txt &: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS)
	$(call view_session,slow,views.tcl,VIEW=slow INPUT_DRIVER_FREE=1,$(VIEWS_DIR)/meltwater_ss.lib $(VIEWS_DIR)/check/flat_ss.txt)

$(VIEWS_DIR)/meltwater_ff.lib $(VIEWS_DIR)/check/flat_ff.txt &: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS)
	$(call view_session,fast,views.tcl,VIEW=fast INPUT_DRIVER_FREE=1,$(VIEWS_DIR)/meltwater_ff.lib $(VIEWS_DIR)/check/flat_ff.txt)

$(VIEWS_DIR)/meltwater.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS)
	$(call view_session,sdc,views.tcl,VIEW=sdc INPUT_DRIVER_FREE=0,$@)

$(VIEWS_DIR)/meltwater.v: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call view_session,netlist,views.tcl,VIEW=netlist,$@)

$(VIEWS_DIR)/meltwater.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/meltwater.gds: $(FLOW_RESULTS)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ======================================================================
# Checks
# ======================================================================

# Size, pins and obstructions of the abstract and the pin order against
# the DEF; each timing model's minimum period and output arc against
# flat timing of the routed block at its corner.
$(VIEWS_DIR)/check/abstract.rpt: $(VIEWS_DIR)/meltwater.lef $(VIEWS_DIR)/meltwater_pins.txt $(FLOW_RESULTS)/final.def \
                         flow/views_check.tcl flow/settings.tcl
	$(call view_session,check_abstract,views_check.tcl,VIEW_CHECK=abstract,$@)

$(VIEWS_DIR)/check/liberty.rpt: $(VIEWS_DIR)/meltwater_ss.lib $(VIEWS_DIR)/meltwater_ff.lib $(VIEWS_DIR)/check/flat_ss.txt \
                        $(VIEWS_DIR)/check/flat_ff.txt flow/views_check.tcl flow/settings.tcl
	$(call view_session,check_liberty,views_check.tcl,VIEW_CHECK=liberty,$@)

# ======================================================================
# Targets
# ======================================================================

.PHONY: views views-commit

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_BUILT)) $(VIEWS_DIR)/check/abstract.rpt $(VIEWS_DIR)/check/liberty.rpt
	@cat $(VIEWS_DIR)/check/abstract.rpt $(VIEWS_DIR)/check/liberty.rpt

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
