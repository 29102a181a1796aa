# Unit testbenches of the accumulator and the peak detector, in Verilator and in the simulator

ACCUM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ACCUM_ROOT)/tools/tools.mk
include $(ACCUM_ROOT)/tools/commands.mk

VERILATOR ?= verilator
ACCUM_BUILD ?= $(ACCUM_ROOT)/build/accum
ACCUM_UNITS := accum peak
ACCUM_VERILATOR_FLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-ZERODLY -Wno-MULTIDRIVEN

.PHONY: unit-accum unit-accum-verilator unit-accum-sim

unit-accum: unit-accum-verilator unit-accum-sim

# Verilator
unit-accum-verilator:
	mkdir -p $(ACCUM_BUILD)
	cd $(ACCUM_ROOT) && for unit in $(ACCUM_UNITS); do \
	    $(VERILATOR) $(ACCUM_VERILATOR_FLAGS) --top-module valga_$${unit}_tb -Mdir $(ACCUM_BUILD)/verilator_$$unit \
	        -f tb/unit/valga_$$unit.f > $(ACCUM_BUILD)/verilator_$${unit}_build.log 2>&1 \
	        || { tail -20 $(ACCUM_BUILD)/verilator_$${unit}_build.log; exit 1; }; \
	    $(ACCUM_BUILD)/verilator_$$unit/Vvalga_$${unit}_tb +seed=1 > $(ACCUM_BUILD)/verilator_$$unit.log 2>&1 \
	        || { tail -20 $(ACCUM_BUILD)/verilator_$$unit.log; exit 1; }; \
	    grep -q "^PASS valga_$${unit}_tb" $(ACCUM_BUILD)/verilator_$$unit.log \
	        || { echo "valga_$${unit}_tb did not pass"; exit 1; }; \
	    echo "$$unit: pass"; \
	done

# Simulator
unit-accum-sim:
	mkdir -p $(ACCUM_BUILD)
	cd $(ACCUM_ROOT) && for unit in $(ACCUM_UNITS); do \
	    $(call sim_run,tb/unit/valga_$$unit.f,valga_$${unit}_tb,--timescale 1ns/1ps +seed=1,$(ACCUM_BUILD)/sim_$$unit.log) \
	        || { tail -20 $(ACCUM_BUILD)/sim_$$unit.log; exit 1; }; \
	    grep -q "^PASS valga_$${unit}_tb" $(ACCUM_BUILD)/sim_$$unit.log \
	        || { echo "valga_$${unit}_tb did not pass"; exit 1; }; \
	    echo "$$unit: pass"; \
	done
