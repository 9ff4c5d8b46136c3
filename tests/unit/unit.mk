# ----------------------------------------------------------------------
# unit.mk   Unit tests of single RTL modules
# ----------------------------------------------------------------------

UNIT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit
UNIT_SEED  ?= 1
UNIT_JOBS  ?= 2
PYTHON3    ?= python3
VERILATOR  ?= verilator

.PHONY: unit-noise

# ----------------------------------------------------------------------
# Noise estimator and sort network
# ----------------------------------------------------------------------

NOISE_BUILD := $(UNIT_BUILD)/noise
NOISE_RTL   := $(UNIT_ROOT)/rtl/mw_noise_estimator.v $(UNIT_ROOT)/rtl/mw_sort_network.v \
               $(UNIT_ROOT)/rtl/mw_clock_gate.v $(UNIT_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v

# The clock gate's model is a latch by design.
unit-noise:
	mkdir -p $(NOISE_BUILD)
	$(PYTHON3) $(UNIT_ROOT)/tests/unit/gen_noise.py --seed $(UNIT_SEED) --out $(NOISE_BUILD)
	$(VERILATOR) --binary --timing -Wall -Wno-LATCH -j $(UNIT_JOBS) --top-module noise_tb \
	    -Mdir $(NOISE_BUILD)/obj $(UNIT_ROOT)/tests/unit/noise_tb.sv $(NOISE_RTL)
	$(NOISE_BUILD)/obj/Vnoise_tb +stimulus=$(NOISE_BUILD)/noise_stimulus.hex \
	    +expected=$(NOISE_BUILD)/noise_expected.hex
