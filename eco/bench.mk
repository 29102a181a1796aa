# Clock gate bench on the netlists of the abort ECO

# Inputs
# CHECK_SYNTH_NETLIST and CHECK_NETLIST are taken when the caller gives them, as the own checks of the ECO
# layout do on the command line. Otherwise the patched copy's netlists are used rather than the defaults of
# the other checks, which are release 1.2's.
ABORT_NETLISTS_SRC ?= build/abort/src
ABORT_NETLISTS_CONFIG ?= signoff/$(TOP)_eco.toml
ABORT_NETLISTS_BENCH_TOP ?= valga_acq_tb
ABORT_NETLISTS_DIR = $(CHECK_DIR)/abort_netlists
CHECK_DIR ?= build/checks

given_by_caller = $(filter command line environment override,$(origin $(1)))
ABORT_NETLISTS_SYNTH = $(if $(call given_by_caller,CHECK_SYNTH_NETLIST),$(CHECK_SYNTH_NETLIST),build/abort/synth/$(TOP).v)
ABORT_NETLISTS_FINAL = $(if $(call given_by_caller,CHECK_NETLIST),$(CHECK_NETLIST),build/flow/results/sky130hd/$(TOP)/abort/6_final.v)

# Bench files of the patched copy, without the behavioural gate cells that the RTL runs use
ABORT_NETLISTS_BENCH = $(addprefix $(ABORT_NETLISTS_SRC)/tb/,valga_model_pkg.sv valga_acq_tb.sv valga_gate_probe.sv)

# Runs of sign-off's extra bench, one a line
ABORT_NETLISTS_RUNS = python3 -c 'import sys, tomllib; \
	config = tomllib.load(open(sys.argv[1], "rb")); \
	print("\n".join(run for bench in config.get("extra_bench", []) for run in bench["plusargs"]))'

.PHONY: own-check-abort_netlists

# Every run on both netlists, each into its own log
# Sign-off simulates only the design's bench on netlists, so the clock gate bench with the abort cases in full
# runs here. The bench holds scan_en and test_mode low. A run passes when the simulator ends without an error
# and the bench's last verdict is BENCH PASS, after the probe has reported its cells. The probe is given the
# number of clock gate cells in the netlist, so a cell left without a probe fails the run.
own-check-abort_netlists:
	@rm -rf $(ABORT_NETLISTS_DIR) && mkdir -p $(ABORT_NETLISTS_DIR)
	@$(ABORT_NETLISTS_RUNS) $(ABORT_NETLISTS_CONFIG) > $(ABORT_NETLISTS_DIR)/runs.txt && [ -s $(ABORT_NETLISTS_DIR)/runs.txt ] \
	    || { echo "FAIL no clock gate bench runs in $(ABORT_NETLISTS_CONFIG)"; exit 1; }
	@passed=0; failed=0; \
	for name in synthesized final; do \
	    if [ $$name = synthesized ]; then netlist=$(ABORT_NETLISTS_SYNTH); else netlist=$(ABORT_NETLISTS_FINAL); fi; \
	    list=$(ABORT_NETLISTS_DIR)/$$name.f; \
	    printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+$(ABORT_NETLISTS_SRC)/tb $(CHECK_CELL_MODELS) \
	        $(ABORT_NETLISTS_SRC)/model/sram/*.v $$netlist $(ABORT_NETLISTS_BENCH) > $$list; \
	    gates=$$(grep -cE '^\s*sky130_fd_sc_hd__sdlclkp_[0-9]+\s' $$netlist 2>/dev/null); \
	    index=0; \
	    while read -r run <&3; do \
	        index=$$((index + 1)); log=$(ABORT_NETLISTS_DIR)/$$name$$index.log; start=$$(date +%s); \
	        if [ ! -s $$netlist ]; then \
	            verdict=FAIL; note="no netlist $$netlist"; \
	        elif [ "$${gates:-0}" -lt 2 ]; then \
	            verdict=FAIL; note="$${gates:-0} clock gate cells in $$netlist"; \
	        elif timeout 1800 $(call sim_run,$$list,$(ABORT_NETLISTS_BENCH_TOP),$$run +gate_cells=$$gates,$$log) \
	            && grep -q '^clock gate cells probed' $$log && ! grep -q '^BENCH FAIL' $$log \
	            && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	            verdict=PASS; note="$$gates clock gate cells"; \
	        else \
	            verdict=FAIL; note="$$gates clock gate cells, see $$log"; \
	        fi; \
	        if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	        echo "$$verdict $$name $$run, $$note, $$(( $$(date +%s) - start )) s"; \
	    done 3< $(ABORT_NETLISTS_DIR)/runs.txt; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
