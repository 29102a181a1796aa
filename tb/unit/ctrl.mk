# Unit testbenches of the register file, capture and wipeoff, in Verilator and in the simulator

CTRL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(CTRL_ROOT)/tools/tools.mk
include $(CTRL_ROOT)/tools/commands.mk

VERILATOR ?= verilator
PYTHON ?= python3
CTRL_BUILD ?= $(CTRL_ROOT)/build/ctrl
CTRL_VECTORS := $(CTRL_BUILD)/vectors
CTRL_UNITS := regs capture wipeoff
CTRL_VERILATOR_FLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-ZERODLY -Wno-MULTIDRIVEN

# Plusargs of each bench
ctrl_args_regs :=
ctrl_args_capture :=
ctrl_args_wipeoff := +vectors=$(CTRL_VECTORS)

.PHONY: unit-ctrl unit-ctrl-verilator unit-ctrl-sim

unit-ctrl: unit-ctrl-verilator unit-ctrl-sim

$(CTRL_VECTORS)/expected.hex: $(CTRL_ROOT)/tb/unit/wipeoff_vectors.py $(CTRL_ROOT)/model/valga_model.py
	$(PYTHON) $(CTRL_ROOT)/tb/unit/wipeoff_vectors.py $(CTRL_VECTORS)

# Verilator
unit-ctrl-verilator: $(CTRL_VECTORS)/expected.hex
	mkdir -p $(CTRL_BUILD)
	cd $(CTRL_ROOT) && for unit in $(CTRL_UNITS); do \
	    $(VERILATOR) $(CTRL_VERILATOR_FLAGS) --top-module valga_$${unit}_tb -Mdir $(CTRL_BUILD)/verilator_$$unit \
	        -f tb/unit/valga_$$unit.f > $(CTRL_BUILD)/verilator_$${unit}_build.log 2>&1 \
	        || { tail -20 $(CTRL_BUILD)/verilator_$${unit}_build.log; exit 1; }; \
	done
	$(CTRL_BUILD)/verilator_regs/Vvalga_regs_tb $(ctrl_args_regs) > $(CTRL_BUILD)/verilator_regs.log 2>&1 \
	    || { tail -20 $(CTRL_BUILD)/verilator_regs.log; exit 1; }
	$(CTRL_BUILD)/verilator_capture/Vvalga_capture_tb $(ctrl_args_capture) > $(CTRL_BUILD)/verilator_capture.log 2>&1 \
	    || { tail -20 $(CTRL_BUILD)/verilator_capture.log; exit 1; }
	$(CTRL_BUILD)/verilator_wipeoff/Vvalga_wipeoff_tb $(ctrl_args_wipeoff) > $(CTRL_BUILD)/verilator_wipeoff.log 2>&1 \
	    || { tail -20 $(CTRL_BUILD)/verilator_wipeoff.log; exit 1; }
	grep -h '^regs:\|^capture:\|^wipeoff:' $(addprefix $(CTRL_BUILD)/verilator_,$(addsuffix .log,$(CTRL_UNITS)))

# Simulator, four-state
unit-ctrl-sim: $(CTRL_VECTORS)/expected.hex
	mkdir -p $(CTRL_BUILD)
	cd $(CTRL_ROOT) && $(call sim_run,tb/unit/valga_regs.f,valga_regs_tb,$(ctrl_args_regs),$(CTRL_BUILD)/sim_regs.log) \
	    || { tail -20 $(CTRL_BUILD)/sim_regs.log; exit 1; }
	cd $(CTRL_ROOT) && $(call sim_run,tb/unit/valga_capture.f,valga_capture_tb,$(ctrl_args_capture),$(CTRL_BUILD)/sim_capture.log) \
	    || { tail -20 $(CTRL_BUILD)/sim_capture.log; exit 1; }
	cd $(CTRL_ROOT) && $(call sim_run,tb/unit/valga_wipeoff.f,valga_wipeoff_tb,$(ctrl_args_wipeoff),$(CTRL_BUILD)/sim_wipeoff.log) \
	    || { tail -20 $(CTRL_BUILD)/sim_wipeoff.log; exit 1; }
	grep -h '^regs:\|^capture:\|^wipeoff:' $(addprefix $(CTRL_BUILD)/sim_,$(addsuffix .log,$(CTRL_UNITS)))
