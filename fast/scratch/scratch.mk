# Scratch copy of a copy's RTL with one patch, and the grade's benches on it in the simulator and in Verilator
# make -f fast/scratch/scratch.mk scratch-run COPY=build/dropped/src PATCH=fast/scratch/progress_late.patch

SHELL := /bin/bash

include tools/tools.mk
include tools/commands.mk

COPY ?= build/fast/src
PATCH ?=
NAME ?= $(if $(PATCH),$(basename $(notdir $(PATCH))),unchanged)
SCRATCH_DIR ?= build/scratch/$(notdir $(patsubst %/src,%,$(COPY)))/$(NAME)
BENCHES ?= valga_fast_tb
PERIODS ?= 10.172 12.207
SEEDS ?= 1 2
RUNNERS ?= simulator verilator
SCRATCH_JOBS ?= 4
VERILATOR ?= verilator

# A run passes when it ends without an error and its last verdict is BENCH PASS. The patch must apply
# exactly (no fuzz), so a patch that no longer fits its copy stops the target instead of running unchanged RTL.
.PHONY: scratch-run

scratch-run:
	@rm -rf $(SCRATCH_DIR) && mkdir -p $(SCRATCH_DIR)/tb
	@[ -f $(COPY)/design.json ] && [ -d $(COPY)/rtl ] || { echo "FAIL no copy at $(COPY)"; exit 1; }
	@cp -r $(COPY)/rtl $(COPY)/model $(COPY)/design.json $(SCRATCH_DIR)/ && cp -r $(COPY)/tb/cells $(SCRATCH_DIR)/tb/
	@if [ -n "$(PATCH)" ]; then \
	    patch -p1 --fuzz=0 --forward --batch -d $(SCRATCH_DIR) -i $(abspath $(PATCH)) > $(SCRATCH_DIR)/patch.log 2>&1 \
	        || { cat $(SCRATCH_DIR)/patch.log; echo "FAIL $(PATCH) does not apply to $(COPY)"; exit 1; }; fi
	@copy=$(abspath $(SCRATCH_DIR)); \
	for bench in $(BENCHES); do \
	    [ -s fast/tb/$$bench.sv ] || { echo "FAIL no bench fast/tb/$$bench.sv"; exit 1; }; \
	    { echo "+incdir+$$copy/tb"; echo "--timescale"; echo "1ns/1ps"; \
	      python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[2], "rtl", os.path.basename(name)) for name in json.load(open(sys.argv[1]))["files"]))' \
	          $$copy/design.json $$copy; \
	      ls $$copy/model/sram/*.v $$copy/tb/cells/*.v; echo $(abspath fast/tb)/$$bench.sv; } > $$copy/$$bench.f || exit 1; \
	done
	@passed=0; failed=0; copy=$(abspath $(SCRATCH_DIR)); \
	for bench in $(BENCHES); do \
	    built=1; \
	    case " $(RUNNERS) " in *" verilator "*) \
	        $(VERILATOR) --binary --timing -j $(SCRATCH_JOBS) -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-LATCH \
	            --top-module $$bench -Mdir $$copy/verilator_$$bench -f $$copy/$$bench.f > $$copy/verilator_$$bench.log 2>&1 \
	            || { built=0; echo "FAIL Verilator build of $$bench, $$copy/verilator_$$bench.log"; } ;; esac; \
	    for runner in $(RUNNERS); do for period in $(PERIODS); do for seed in $(SEEDS); do \
	        log=$$copy/$$bench.$$runner.$$period.$$seed.log; plusargs="+seed=$$seed +period_ns=$$period"; \
	        if [ $$runner = simulator ]; then timeout 1800 $(call sim_run,$$copy/$$bench.f,$$bench,$$plusargs,$$log); \
	        elif [ $$runner = verilator ] && [ $$built = 1 ]; then timeout 1800 $$copy/verilator_$$bench/V$$bench $$plusargs +verilator+error+limit+1000 > $$log 2>&1; \
	        else echo "no run by $$runner" > $$log; false; fi; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; \
	        then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	        echo "$$verdict $(NAME) $$bench $$runner $$period ns seed $$seed: $$(grep '^BENCH ' $$log | tail -n 1), $$log"; \
	    done; done; done; \
	done; \
	echo "$(NAME) on $(COPY): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The design's bench on a scratch copy made by scratch-run, in the simulator, one line of plusargs per run.
# DESIGN_BENCH names the bench, so that the corrected bench and the locked one can both be tried.
DESIGN_BENCH ?= build/fast/src/tb/valga_acq_tb.sv
DESIGN_RUNS ?= +test=abort +sink=random +seed=13|+test=registers +sink=random +seed=9|+test=dropped_end +sink=random +seed=42|+test=dropped_progress +sink=random +seed=43

.PHONY: scratch-design

scratch-design:
	@copy=$(abspath $(SCRATCH_DIR)); \
	[ -s $$copy/valga_fast_tb.f ] || { echo "FAIL no scratch copy at $$copy (run scratch-run first)"; exit 1; }; \
	[ -s $(DESIGN_BENCH) ] || { echo "FAIL no bench $(DESIGN_BENCH)"; exit 1; }; \
	grep -v 'valga_fast_tb.sv$$' $$copy/valga_fast_tb.f > $$copy/design.f && \
	    echo $(abspath $(dir $(DESIGN_BENCH)))/valga_model_pkg.sv >> $$copy/design.f && \
	    echo $(abspath $(DESIGN_BENCH)) >> $$copy/design.f || exit 1; \
	passed=0; failed=0; index=0; \
	while read -r run; do for period in $(PERIODS); do \
	    index=$$((index + 1)); log=$$copy/design.$$index.$$period.log; \
	    timeout 1800 $(call sim_run,$$copy/design.f,valga_acq_tb,$$run +period_ns=$$period,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; \
	    then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$verdict $(NAME) design bench $$run $$period ns: $$(grep '^BENCH ' $$log | tail -n 1), $$log"; \
	done; done < <(tr '|' '\n' <<< '$(DESIGN_RUNS)'); \
	echo "$(NAME) on $(COPY), design bench $(DESIGN_BENCH): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
