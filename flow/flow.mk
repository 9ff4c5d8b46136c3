# ----------------------------------------------------------------------
# flow.mk   Floorplan and placement stages of the layout
# ----------------------------------------------------------------------

# ======================================================================
# Inputs
# ======================================================================

FLOW_RESULTS   ?= build/flow
FLOW_NETLIST   ?= $(SYNTH_NETLIST)
FLOW_SDC       ?= constraints/meltwater_func.sdc
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_HOOKS   ?= tools/layout_hooks.tcl
OPENROAD       ?= openroad
CHECK_DEF      ?= $(FLOW_RESULTS)/3_place.def
CHECK_SETTINGS ?= flow/settings.tcl

FLOW_COMMON := flow/settings.tcl flow/stage.tcl flow/load.tcl flow/sram_row.tcl flow/scan_chains.tcl \
               flow/pin_order.txt flow/flow.mk $(LAYOUT_HOOKS)

FLOW_ENV = FLOW_RESULTS=$(FLOW_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(FLOW_SDC) \
    LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ======================================================================
# Stages
# ======================================================================

# A stage is redone only when the content of its inputs changes. Its
# stamp holds their checksums and is rewritten only when they differ.
# $(1) stage name, $(2) script, $(3) input, $(4) output file,
# $(5) environment of its own
define flow_stage
$(FLOW_RESULTS)/$(1).stamp: $(3) flow/$(2) $(FLOW_COMMON) $(FLOW_SDC) FORCE
	@test -n "$(LAYOUT_TOOL)" || { echo "LAYOUT_TOOL is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(FLOW_RESULTS)
	@{ sha256sum $(3) flow/$(2) $(FLOW_COMMON) $(FLOW_SDC); \
	   $(LAYOUT_TOOL) -version; echo "$(PLATFORM_DIR) $(5)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(FLOW_RESULTS)/$(1).stamp
	@echo "Layout stage $(1)"
	@start=$$$$(date +%s.%N); \
	env $(FLOW_ENV) $(5) FLOW_INPUT=$(3) FLOW_OUTPUT=$(FLOW_RESULTS)/$(1) \
	    $(LAYOUT_TOOL) -no_init -exit flow/$(2) > $(FLOW_RESULTS)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/$(1).log; rm -f $$@; exit 1; }; \
	awk -v start=$$$$start -v stop=$$$$(date +%s.%N) 'BEGIN { printf "%-20s %7.1f s\n", "$(1)", stop - start }' \
	    > $(FLOW_RESULTS)/$(1).time
	@touch $$@
endef

R := $(FLOW_RESULTS)

# The layout stages leave scan_en free, so that the enable is buffered
# and timed like any net.
$(eval $(call flow_stage,1_1_floorplan,floorplan.tcl,$(FLOW_NETLIST),$(R)/1_1_floorplan.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_2_macros,macro_place.tcl,$(R)/1_1_floorplan.odb,$(R)/1_2_macros.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_3_blockages,blockages.tcl,$(R)/1_2_macros.odb,$(R)/1_3_blockages.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_4_pins,pins.tcl,$(R)/1_3_blockages.odb,$(R)/1_4_pins.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_5_taps,taps.tcl,$(R)/1_4_pins.odb,$(R)/1_5_taps.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_6_grid,power_grid.tcl,$(R)/1_5_taps.odb,$(R)/1_6_grid.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,1_floorplan,scan_swap.tcl,$(R)/1_6_grid.odb,$(R)/1_floorplan.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,2_1_global_place,global_place.tcl,$(R)/1_floorplan.odb,$(R)/2_1_global_place.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,2_global_place,scan_stitch.tcl,$(R)/2_1_global_place.odb,$(R)/2_global_place.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,2_checks,checks.tcl,$(R)/2_global_place.odb,$(R)/2_checks.rpt,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,3_place,detail_place.tcl,$(R)/2_global_place.odb,$(R)/3_place.odb,SCAN_ENABLE_FREE=1))

# Timing is reported as sign-off reads the functional mode, with the
# scan enable held low.
$(eval $(call flow_stage,3_reports,reports.tcl,$(R)/3_place.odb,$(R)/place_summary.rpt,SCAN_ENABLE_FREE=0))

# ======================================================================
# Stages after placement
# ======================================================================

# These stages load both corners and read settings of their own, so
# their stamps count those files too.
FLOW_COMMON += flow/load_corners.tcl flow/settings_route.tcl

$(eval $(call flow_stage,4_cts,cts.tcl,$(R)/3_place.odb,$(R)/4_cts.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,5_1_global_route,global_route.tcl,$(R)/4_cts.odb,$(R)/5_1_global_route.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,5_2_detail_route,detail_route.tcl,$(R)/5_1_global_route.odb,$(R)/5_2_detail_route.odb,SCAN_ENABLE_FREE=1))
$(eval $(call flow_stage,5_3_eco,eco.tcl,$(R)/5_2_detail_route.odb,$(R)/5_3_eco.odb,SCAN_ENABLE_FREE=1))

# Nothing is repaired after routing, so the final figures are read as
# sign-off reads the functional mode.
# The finish stage counts the router's report that the ECO stage leaves.
$(eval $(call flow_stage,6_finish,finish.tcl,$(R)/5_3_eco.odb,$(R)/6_finish.odb,SCAN_ENABLE_FREE=0 ROUTE_DRC_REPORT=$(R)/5_3_route_drc.rpt))

$(R)/final.def: $(R)/6_finish.odb
	@test -f $@

# A stage's DEF is written with its database.
$(R)/%.def: $(R)/%.odb
	@test -f $@

# ======================================================================
# Picture
# ======================================================================

$(R)/place.png: $(R)/3_place.odb flow/picture.tcl flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(R)/3_place.def \
	    PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	    > $(R)/place_picture.log 2>&1 || { tail -20 $(R)/place_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; tail -5 $(R)/place_picture.log; exit 1; }

# ======================================================================
# Stream
# ======================================================================

KLAYOUT        ?= klayout
GDS_ALLOW_EMPTY ?= fakeram_256x128
STREAM_LEFS     = $(shell env PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/list_files.tcl lefs)
STREAM_GDS      = $(shell env PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/list_files.tcl gds)
STREAM_TECH     = $(shell env PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/list_files.tcl tech)

# The SRAM has no layout in the kit, so its cell stays empty and
# sign-off takes it as a black box.
$(R)/final.gds: $(R)/final.def flow/stream_gds.py flow/list_files.tcl flow/settings_route.tcl
	@echo "Stream final.gds"
	@start=$$(date +%s.%N); \
	$(KLAYOUT) -zz -rd design_name=meltwater -rd in_def=$(R)/final.def -rd out_file=$@.part \
	    -rd tech_file="$(STREAM_TECH)" -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/stream_gds.py > $(R)/final_gds.log 2>&1 \
	    || { tail -20 $(R)/final_gds.log; rm -f $@.part; exit 1; }; \
	awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { printf "%-20s %7.1f s\n", "final_gds", stop - start }' \
	    > $(R)/final_gds.time
	@mv $@.part $@
	@grep -E '^(cells left|wrote)' $(R)/final_gds.log

# ======================================================================
# Targets
# ======================================================================

.PHONY: flow-floorplan flow-global-place flow-place flow-cts flow-route flow-eco flow-final flow-times check-floorplan FORCE

flow-floorplan: $(R)/1_floorplan.odb
flow-global-place: $(R)/2_global_place.odb $(R)/2_checks.rpt
flow-place: flow-global-place $(R)/3_place.odb $(R)/place_summary.rpt $(R)/place.png
	@cat $(R)/place_summary.rpt

flow-cts: $(R)/4_cts.odb
	@cat $(R)/4_cts.summary

flow-route: flow-cts $(R)/5_2_detail_route.odb
	@cat $(R)/5_1_global_route.summary $(R)/5_2_detail_route.summary

flow-eco: flow-route $(R)/5_3_eco.odb
	@cat $(R)/5_3_eco.summary

flow-final: flow-eco $(R)/final.gds
	@cat $(R)/6_finish.summary

flow-times:
	@cat $(R)/*.time

# The tree stage renews the chain order, so a DEF from before it is
# compared with the order of the stitching stage.
CHECK_CHAINS ?= $(if $(filter 1_% 2_% 3_%,$(notdir $(CHECK_DEF))),$(R)/scan_chains_placed.txt,$(R)/scan_chains.txt)

# The pin places of release 1.0, taken from the pin view of its commit,
# which every clone holds
RELEASE_1_0 := df435a6

.PHONY: pin-order
pin-order:
	{ echo "# Pin order of release 1.0, written by 'make pin-order' from the pin view of commit $(RELEASE_1_0); do not edit"; \
	  git show $(RELEASE_1_0):views/meltwater_pins.txt; } > flow/pin_order.txt

check-floorplan: $(CHECK_DEF)
	env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	    CHECK_CHAINS=$(CHECK_CHAINS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

FORCE:

# ======================================================================
# Stage share of the period
# ======================================================================

# Every arithmetic stage's worst path at SS must use at least 60% of the
# period, on the placed design and on the routed one with its extraction.
.PHONY: check-stage-share check-stage-share-final
check-stage-share: $(R)/3_place.odb
	env $(FLOW_ENV) FLOW_INPUT=$(R)/3_place.odb FLOW_OUTPUT=$(R)/stage_share \
	    $(LAYOUT_TOOL) -no_init -exit flow/stage_share.tcl > $(R)/stage_share.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|stages' $(R)/stage_share.log; exit $$status

check-stage-share-final: $(R)/6_finish.odb $(R)/final.spef
	env $(FLOW_ENV) FLOW_INPUT=$(R)/6_finish.odb FLOW_OUTPUT=$(R)/stage_share_final STAGE_SHARE_SPEF=$(R)/final.spef \
	    $(LAYOUT_TOOL) -no_init -exit flow/stage_share.tcl > $(R)/stage_share_final.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|stages' $(R)/stage_share_final.log; exit $$status

# ======================================================================
# Clock tree figures
# ======================================================================

# Insertion delay, skew and SRAM clock arrivals of the final layout at SS
# and FF, for the integration notes. The run fails where an SRAM clock
# pin lies outside its window.
.PHONY: clock-figures
clock-figures: $(R)/6_finish.odb $(R)/final.spef
	env $(FLOW_ENV) FLOW_INPUT=$(R)/6_finish.odb FLOW_OUTPUT=$(R)/clock_figures CLOCK_FIGURES_SPEF=$(R)/final.spef \
	    $(LAYOUT_TOOL) -no_init -exit flow/clock_figures.tcl > $(R)/clock_figures.log 2>&1; \
	    status=$$?; if [ $$status -eq 0 ]; then cat $(R)/clock_figures.rpt; else tail -5 $(R)/clock_figures.log; fi; \
	    exit $$status
