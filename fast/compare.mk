# Release 1.4's locked bench against its copy with corrected command placement, on 1.4's RTL

COMPARE_DIR := build/compare
COMPARE_SOURCE := build/dropped/src
COMPARE_CONFIG := signoff/$(TOP)_metal.toml
COMPARE_PATCH := fast/placement.patch
COMPARE_BENCH := $(COMPARE_SOURCE)/tb/valga_acq_tb.sv
COMPARE_SCRATCH := $(COMPARE_DIR)/signoff/$(TOP)_metal.toml
COMPARE_BENCHES := locked corrected
COMPARE_TIMEOUT ?= 1800
COMPARE_JOBS ?= 4
VERILATOR ?= verilator
YOSYS ?= yosys

.PHONY: fast-compare-copies fast-bench-compare fast-bench-compare-sim fast-bench-compare-verilator \
	fast-bench-compare-netlist fast-signoff-compare

# Bench roots
# Every target here makes the roots anew, so only one of them may run at a time. Both roots link to 1.4's
# RTL, SRAM models, cell models and cases. The corrected root holds its own patched valga_acq_tb.sv and links
# the other bench files, so that the extra bench's cell models are the same files as the root's and the bench
# plan lists them once.
fast-compare-copies:
	@[ -s $(COMPARE_BENCH) ] || { echo "FAIL no release 1.4 bench $(COMPARE_BENCH)"; exit 1; }
	@rm -rf $(addprefix $(COMPARE_DIR)/,$(COMPARE_BENCHES) plan signoff)
	@for bench in $(COMPARE_BENCHES); do \
	    root=$(COMPARE_DIR)/$$bench; mkdir -p $$root/tb; \
	    for part in rtl model tests; do ln -s $(abspath $(COMPARE_SOURCE))/$$part $$root/$$part; done; \
	    for part in $(abspath $(wildcard $(COMPARE_SOURCE)/tb/*)); do ln -s $$part $$root/tb/; done; \
	    sed 's|"$(COMPARE_SOURCE)/|"|g' $(COMPARE_SOURCE)/design.json > $$root/design.json; \
	done
	@rm $(COMPARE_DIR)/corrected/tb/valga_acq_tb.sv
	@cp $(COMPARE_BENCH) $(COMPARE_DIR)/corrected/tb/
	@patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(COMPARE_DIR)/corrected < $(COMPARE_PATCH) \
	    || { echo "FAIL $(COMPARE_PATCH) does not apply to release 1.4's bench"; exit 1; }
	@python3 fast/compare_signoff.py config --config $(COMPARE_CONFIG) --bench $(COMPARE_BENCH) \
	    --corrected $(COMPARE_DIR)/corrected/tb/valga_acq_tb.sv --out $(COMPARE_SCRATCH)
	@python3 fast/bench_plan.py --copy $(COMPARE_DIR)/locked --config $(COMPARE_CONFIG) --out $(COMPARE_DIR)/plan/locked
	@python3 fast/bench_plan.py --copy $(COMPARE_DIR)/corrected --config $(COMPARE_SCRATCH) \
	    --out $(COMPARE_DIR)/plan/corrected

# Run scripts of one build, from the plans: $(1) build folder, $(2) command of a run from $$list, $$top, $$run
# and $$log, and $$build, the folder of the bench's own build. Every run starts in its bench's root, where
# the bench finds 1.4's cases, and leaves its exit status beside its log.
define compare_scripts
for bench in $(COMPARE_BENCHES); do \
    folder=$(abspath $(1))/$$bench; mkdir -p $$folder; cp $(COMPARE_DIR)/plan/$$bench/runs.tsv $$folder/; \
    index=0; \
    while IFS=$$'\t' read -r name top list run; do \
        index=$$((index + 1)); log=$$folder/run$$index.log; build=$(abspath $(1))/$$bench/$$name; \
        echo "cd $(abspath $(COMPARE_DIR))/$$bench && timeout $(COMPARE_TIMEOUT) $(2); echo \$$? > $$log.rc" \
            > $$folder/run$$index.sh; \
    done < $$folder/runs.tsv; \
done
endef

# Every script of a build, then the comparison: $(1) build folder, $(2) runs at a time, $(3) title
define compare_runs
start=$$(date +%s); \
ls $(1)/*/run*.sh | xargs -P $(2) -n 1 bash; \
echo "$(3): runs took $$(( $$(date +%s) - start )) s"; \
python3 fast/compare_transcripts.py $(1) --title "$(3)" | tee $(1)/table.txt
endef

# Simulator
# One run of the simulator keeps about three cores busy, so its runs go one at a time.
COMPARE_SIM_JOBS ?= 1

define compare_sim
rm -rf $(COMPARE_DIR)/sim; \
$(call compare_scripts,$(COMPARE_DIR)/sim,$(call sim_run,$$list,$$top,$$run,$$log)); \
$(call compare_runs,$(COMPARE_DIR)/sim,$(COMPARE_SIM_JOBS),simulator)
endef

fast-bench-compare-sim: fast-compare-copies
	@$(compare_sim)

# Verilator, two-state, with sign-off's options and run limits
# One build for each bench and plan, design or extra bench, with the plan's own file list.
COMPARE_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
COMPARE_VERILATOR_RUN := prlimit --fsize=50000000 --core=0 --stack=1000000000

# Builds of a folder: $(1) build folder, $(2) file list, the plan's own $$list or one named from $$bench and $$name
define compare_verilator_builds
for bench in $(COMPARE_BENCHES); do \
    root=$(abspath $(COMPARE_DIR))/$$bench; \
    while IFS=$$'\t' read -r name top list; do \
        build=$(1)/$$bench/$$name; mkdir -p $$build; \
        $(VERILATOR) $(COMPARE_VERILATOR_FLAGS) --top-module $$top --Mdir $$build/obj -I$$root/tb -I$$root/rtl \
            -f $(2) > $$build/build.log 2>&1 \
        && $(MAKE) --no-print-directory -s -C $$build/obj -f Vbench.mk -j $(COMPARE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
            OBJCACHE= > $$build/compile.log 2>&1 \
        || { echo "FAIL Verilator build $$build"; tail -n 20 $$build/build.log $$build/compile.log; exit 1; }; \
    done < <(cut -f 1-3 $(COMPARE_DIR)/plan/$$bench/runs.tsv | sort -u); \
done
endef

define compare_verilator
rm -rf $(COMPARE_DIR)/verilator; \
start=$$(date +%s); \
$(call compare_verilator_builds,$(COMPARE_DIR)/verilator,$$list) || exit 1; \
echo "Verilator: builds took $$(( $$(date +%s) - start )) s"; \
$(call compare_scripts,$(COMPARE_DIR)/verilator,$(COMPARE_VERILATOR_RUN) $$build/obj/bench +verilator+seed+1 $$run > $$log 2>&1); \
$(call compare_runs,$(COMPARE_DIR)/verilator,$(COMPARE_JOBS),Verilator)
endef

fast-bench-compare-verilator: fast-compare-copies
	@$(compare_verilator)

# The RTL as sign-off's mutant check reads it
# Yosys reads 1.4's RTL with its SystemVerilog frontend, without delays or assertions, and writes it back
# flattened into one module, which Verilator builds in place of the RTL. The SRAMs and the kit's cells stay
# black boxes, so that the simulation takes the same models as the RTL runs. The SRAM instances lose their
# RAM_DEPTH, which the frontend passes on with the parameters but the models declare local.
COMPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPARE_SOURCE)/design.json"))["files"]))')
COMPARE_BOXES = $(wildcard $(COMPARE_SOURCE)/model/sram/*.v $(COMPARE_SOURCE)/tb/cells/*.v)
COMPARE_NETLIST := $(COMPARE_DIR)/netlist/$(TOP).v

define compare_netlist
rm -rf $(COMPARE_DIR)/netlist && mkdir -p $(COMPARE_DIR)/netlist; \
start=$$(date +%s); \
$(YOSYS) -q -l $(COMPARE_DIR)/netlist/yosys.log -p "read_slang --top $(TOP) --single-unit --timescale 1ns/1ps \
    --ignore-timing --ignore-assertions $(foreach box,$(COMPARE_BOXES),--blackboxed-module $(basename $(notdir $(box)))) \
    -I$(COMPARE_SOURCE)/rtl $(COMPARE_BOXES) $(COMPARE_RTL); proc; flatten; opt_clean; \
    setparam -unset RAM_DEPTH t:sky130_sram_*; \
    write_verilog -noattr $(COMPARE_NETLIST)" \
    > /dev/null 2>&1 && [ -s $(COMPARE_NETLIST) ] \
    || { echo "FAIL Yosys did not read the RTL, $(COMPARE_DIR)/netlist/yosys.log"; exit 1; }; \
for bench in $(COMPARE_BENCHES); do \
    mkdir -p $(COMPARE_DIR)/netlist/lists/$$bench; \
    for list in $(COMPARE_DIR)/plan/$$bench/*.f; do \
        { sed '\|/rtl/|d' $$list; echo $(abspath $(COMPARE_NETLIST)); } > $(COMPARE_DIR)/netlist/lists/$$bench/$$(basename $$list); \
    done; \
done; \
$(call compare_verilator_builds,$(abspath $(COMPARE_DIR))/netlist,$(abspath $(COMPARE_DIR))/netlist/lists/$$bench/$$name.f) || exit 1; \
echo "Verilator on the RTL as Yosys reads it: netlist and builds took $$(( $$(date +%s) - start )) s"; \
$(call compare_scripts,$(COMPARE_DIR)/netlist,$(COMPARE_VERILATOR_RUN) $$build/obj/bench +verilator+seed+1 $$run > $$log 2>&1); \
$(call compare_runs,$(COMPARE_DIR)/netlist,$(COMPARE_JOBS),Verilator on the RTL as Yosys reads it)
endef

fast-bench-compare-netlist: fast-compare-copies
	@$(compare_netlist)

# Every build, each part run even when another fails
fast-bench-compare: fast-compare-copies
	@status=0; \
	( $(compare_sim) ) || status=1; \
	( $(compare_verilator) ) || status=1; \
	( $(compare_netlist) ) || status=1; \
	exit $$status

# Sign-off's mutants and coverage for both benches, with the same draw
# One sign-off run at a time, each into its own folder. A check that sign-off fails still leaves its rows,
# and the comparison reads those; a run that leaves none fails the comparison.
COMPARE_REPORTS := $(COMPARE_DIR)/reports
COMPARE_SIGNOFF_CORES ?= 4

fast-signoff-compare: fast-compare-copies
	@rm -rf $(COMPARE_REPORTS)
	@for bench in $(COMPARE_BENCHES); do \
	    config=$(COMPARE_CONFIG); [ $$bench = locked ] || config=$(COMPARE_SCRATCH); \
	    for check in mutants coverage; do \
	        out=$(COMPARE_REPORTS)/$$bench/$$check; mkdir -p $$out; start=$$(date +%s); \
	        signoff run $$config --only $$check -j $(COMPARE_SIGNOFF_CORES) --out $$out > $$out.log 2>&1; \
	        echo "$$bench $$check: $$(tail -n 1 $$out.log), $$(( $$(date +%s) - start )) s, $$out.log"; \
	    done; \
	done
	@python3 fast/compare_signoff.py compare --locked $(COMPARE_REPORTS)/locked --corrected $(COMPARE_REPORTS)/corrected \
	    | tee $(COMPARE_REPORTS)/table.txt
