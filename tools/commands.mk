# Command lines of gatesyn, laypnr, poppy and eqcheck for the root Makefile

# Synthesis: $(1) output folder, $(2) SDC, $(3) don't-use list, $(4) RTL files, $(5) black-box stubs
synth_run = $(SYNTH) tools/synth.tcl out=$(1) sdc=$(2) dont_use=$(3) threads=$(NUM_CORES) \
	rtl="$(4)" boxes="$(5)" > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# The estimate of the layout that gatesyn ends its log with
synth_estimate = grep -h '^Note: \[FLOW-040\]' $(1)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate /' >> $(1)/summary.txt

# The router for the layout flow, and for a script of its own: $(1) script
ROUTER_EXE := $(shell command -v $(PNR))
router_script = $(ROUTER_EXE) -exit -no_init $(1)

# Equivalence reference: $(1) output, $(2) RTL files, $(3) Liberty files, $(4) output ports that the netlist copy lacks
eq_reference = $(SYNTH) ref --top $(TOP) $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
	--findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# Job file: $(1) template, $(2) output, $(3) Liberty files, $(4) findings of the reference.
# An x, undriven net or full case that the findings name may take any value in the netlist.
eq_job = golden_x=$$(awk '$$1 ~ /^(x|undriven|full_case|parallel_case)$$/ {found = 1} END {print found ? "dont_care" : "free"}' $(4)) \
	&& sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(foreach lib,$(3),'$(lib)',)|" -e 's|,\]|]|' \
	-e "s|@GOLDEN_X@|$$golden_x|" $(1) > $(2)

# The check itself runs in the real folder, with its inputs one folder below
eq_run = cd $(1) && $(EQUIV) --config job.yaml > eq.log 2>&1 || { tail -30 eq.log; exit 1; }

# Simulation of the bench: $(1) file list, $(2) bench top, $(3) plusargs, $(4) log
sim_run = $(SIM) -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1
