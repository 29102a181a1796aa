# Release 2.0: the grade's benches at its own core period

FAST_CONFIG ?= signoff/$(TOP)_fast.toml
FAST_BENCH_DIR := $(FAST_DIR)/bench
FAST_NETLISTS_DIR := $(FAST_DIR)/checks/fast_netlists
FAST_NETLISTS_SYNTH ?= $(FAST_WORK)/synth/$(TOP).v
FAST_NETLISTS_FINAL ?= $(FAST_RESULTS)/eco/6_final.v
FAST_PLAN = python3 fast/bench_plan.py --copy $(FAST_SRC) --config $(FAST_CONFIG)

# Runs of one plan, from the shell's plan (folder of runs.tsv), label and extra (plusargs of every run)
# A run passes when the simulator ends without an error and the bench's last verdict is BENCH PASS. The
# runs start in the copy's root, where the bench finds its cases.
define fast_runs
index=0; \
while IFS=$$'\t' read -r bench top list run <&3; do \
    index=$$((index + 1)); log=$(CURDIR)/$$plan/run$$index.log; start=$$(date +%s); \
    if (cd $(FAST_SRC) && timeout 1800 $(call sim_run,$$list,$$top,$$run $$extra,$$log)) \
        && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
        verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
    echo "$$verdict $$label $$bench $$run $$extra, $$(( $$(date +%s) - start )) s, $$log"; \
done 3< $$plan/runs.tsv
endef

.PHONY: fast-bench-sim own-check-fast_netlists fast-reset-unknowns

# The design's bench and every extra bench of the grade's configuration, on the copy's RTL
# The copy's own sim target would run the bench at its default period of 12.207 ns, so every run here
# gets +period_ns from the copy's design.json, added last as sign-off adds it.
fast-bench-sim: $(FAST_DIR)/design.json
	@rm -rf $(FAST_BENCH_DIR) && mkdir -p $(FAST_BENCH_DIR)
	@$(FAST_PLAN) --out $(FAST_BENCH_DIR)
	@passed=0; failed=0; plan=$(FAST_BENCH_DIR); label=rtl; extra=; \
	$(fast_runs); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Gate bench on the synthesized and the final netlist
# As for the ECOs, the extra benches' runs go on both netlists with the kit's cell models, and the probe
# is given the number of clock gate cells, so a cell left without a probe fails the run.
own-check-fast_netlists: $(FAST_DIR)/design.json
	@rm -rf $(FAST_NETLISTS_DIR) && mkdir -p $(FAST_NETLISTS_DIR)
	@passed=0; failed=0; \
	for label in synthesized final; do \
	    if [ $$label = synthesized ]; then netlist=$(FAST_NETLISTS_SYNTH); else netlist=$(FAST_NETLISTS_FINAL); fi; \
	    plan=$(FAST_NETLISTS_DIR)/$$label; \
	    if [ ! -s $$netlist ]; then echo "FAIL $$label: no netlist $$netlist"; failed=$$((failed + 1)); continue; fi; \
	    gates=$$(grep -cE '^\s*sky130_fd_sc_hd__sdlclkp_[0-9]+\s' $$netlist); \
	    if [ "$${gates:-0}" -lt 2 ]; then \
	        echo "FAIL $$label: $${gates:-0} clock gate cells in $$netlist"; failed=$$((failed + 1)); continue; fi; \
	    if ! $(FAST_PLAN) --out $$plan --netlist $$netlist --cells $(CHECK_CELL_MODELS); then \
	        failed=$$((failed + 1)); continue; fi; \
	    extra=+gate_cells=$$gates; \
	    $(fast_runs); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The grade's own bench on the copy's RTL in the simulator, where its history flag assertion is compiled in
.PHONY: own-check-fast_bench

own-check-fast_bench: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -f fast/scratch/scratch.mk scratch-run COPY=$(FAST_SRC) RUNNERS=simulator \
	    PERIODS="$$(python3 -c 'import json, sys; print(*[c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c.get("port") == "core_clk"])' $(FAST_SRC)/design.json)" \
	    SCRATCH_DIR=$(FAST_DIR)/checks/fast_bench

# Four-state reset on the copy's RTL and final netlist, by the copy's own check at the copy's period
FAST_RESET_NETLIST ?= $(FAST_NETLISTS_FINAL)

fast-reset-unknowns: $(FAST_DIR)/design.json
	@[ -s $(FAST_RESET_NETLIST) ] || { echo "FAIL no netlist $(FAST_RESET_NETLIST)"; exit 1; }
	@grep -q 'period_ns=' $(FAST_SRC)/scripts/reset_tb.sv \
	    || { echo "FAIL the copy's scripts/reset_tb.sv takes no core period"; exit 1; }
	$(MAKE) --no-print-directory -C $(FAST_SRC) own-check-reset_unknowns CHECK_NETLIST=$(abspath $(FAST_RESET_NETLIST))

# Unit benches of the copy
# They take no core period: each sets its clocks in its own source, so they run as in release 1.4.
ifeq ($(filter unit,$(FAST_STEPS)),)
.PHONY: fast-unit
fast-unit: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FAST_SRC) unit NUM_CORES=$(NUM_CORES)
endif

# Peak detector unit bench of the grade, on the copy's RTL in both simulators
# A run passes when the simulator ends without an error and the bench's last verdict is BENCH PASS.
FAST_UNIT_PEAK_DIR := $(FAST_DIR)/unit_peak
FAST_UNIT_PEAK_FILES = fast/tb/valga_peak_fast_tb.sv \
	$(addprefix $(FAST_SRC)/rtl/,valga_prefix_adder.sv valga_peak.sv valga_greater.sv)
FAST_UNIT_PEAK_JOBS ?= 4
VERILATOR ?= verilator

.PHONY: fast-unit-peak

fast-unit-peak: $(FAST_DIR)/design.json
	@rm -rf $(FAST_UNIT_PEAK_DIR) && mkdir -p $(FAST_UNIT_PEAK_DIR)
	@for file in $(FAST_UNIT_PEAK_FILES); do \
	    [ -s $$file ] || { echo "FAIL fast-unit-peak: no $$file"; exit 1; }; done
	@printf '%s\n' $(abspath $(FAST_UNIT_PEAK_FILES)) > $(FAST_UNIT_PEAK_DIR)/files.f
	@status=0; log=$(FAST_UNIT_PEAK_DIR)/sim.log; \
	if $(call sim_run,$(FAST_UNIT_PEAK_DIR)/files.f,valga_peak_fast_tb,+seed=1,$$log) \
	    && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS simulator, $$log"; \
	    else echo "FAIL simulator, $$log"; status=1; fi; \
	log=$(FAST_UNIT_PEAK_DIR)/verilator.log; \
	if $(VERILATOR) --binary --timing -j $(FAST_UNIT_PEAK_JOBS) --timescale 1ns/1ps -Wno-ZERODLY -Wno-MULTIDRIVEN \
	        --top-module valga_peak_fast_tb -Mdir $(FAST_UNIT_PEAK_DIR)/verilator -f $(FAST_UNIT_PEAK_DIR)/files.f \
	        > $(FAST_UNIT_PEAK_DIR)/verilator_build.log 2>&1 \
	    && $(FAST_UNIT_PEAK_DIR)/verilator/Vvalga_peak_fast_tb +seed=1 > $$log 2>&1 \
	    && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS Verilator, $$log"; \
	    else echo "FAIL Verilator, $$log"; status=1; fi; \
	exit $$status
