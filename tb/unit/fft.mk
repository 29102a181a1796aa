# Unit testbench of the FFT, in Verilator and in the simulator, and the check of its generated twiddle table

FFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FFT_ROOT)/tools/tools.mk
include $(FFT_ROOT)/tools/commands.mk

VERILATOR ?= verilator
PYTHON ?= python3
FFT_BUILD ?= $(FFT_ROOT)/build/fft
FFT_VECTORS := $(FFT_BUILD)/vectors
FFT_FILES := tb/unit/valga_fft.f
FFT_VERILATOR_FLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-ZERODLY -Wno-MULTIDRIVEN

.PHONY: unit-fft unit-fft-verilator unit-fft-sim unit-fft-table fft-table

unit-fft: unit-fft-table unit-fft-verilator unit-fft-sim

$(FFT_VECTORS)/expected.hex: $(FFT_ROOT)/tb/unit/fft_vectors.py $(FFT_ROOT)/model/valga_model.py
	$(PYTHON) $(FFT_ROOT)/tb/unit/fft_vectors.py $(FFT_VECTORS)

unit-fft-verilator: $(FFT_VECTORS)/expected.hex
	mkdir -p $(FFT_BUILD)
	cd $(FFT_ROOT) && $(VERILATOR) $(FFT_VERILATOR_FLAGS) --top-module valga_fft_tb -Mdir $(FFT_BUILD)/verilator \
	    -f $(FFT_FILES) > $(FFT_BUILD)/verilator_build.log
	$(FFT_BUILD)/verilator/Vvalga_fft_tb +vectors=$(FFT_VECTORS) > $(FFT_BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(FFT_BUILD)/verilator.log; exit 1; }
	grep '^fft:\|^run from' $(FFT_BUILD)/verilator.log

unit-fft-sim: $(FFT_VECTORS)/expected.hex
	mkdir -p $(FFT_BUILD)
	cd $(FFT_ROOT) && $(call sim_run,$(FFT_FILES),valga_fft_tb,+vectors=$(FFT_VECTORS),$(FFT_BUILD)/sim.log) \
	    || { tail -20 $(FFT_BUILD)/sim.log; exit 1; }
	grep '^fft:\|^run from' $(FFT_BUILD)/sim.log

# The committed table must be what the generator writes today
unit-fft-table:
	mkdir -p $(FFT_BUILD)
	cd $(FFT_ROOT)/model && $(PYTHON) gen_twiddle_rom.py $(FFT_BUILD)/valga_fft_twiddle_table.sv
	cmp $(FFT_BUILD)/valga_fft_twiddle_table.sv $(FFT_ROOT)/rtl/valga_fft_twiddle_table.sv

fft-table:
	cd $(FFT_ROOT)/model && $(PYTHON) gen_twiddle_rom.py $(FFT_ROOT)/rtl/valga_fft_twiddle_table.sv
