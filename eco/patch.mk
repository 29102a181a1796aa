# Netlist patch of the abort ECO
# The frozen design is copied into build/abort/src with the abort patch applied, the copy is
# synthesized with the same script, and the generator derives the netlist patch of the release 1.2
# database from the two synthesized netlists and the patched RTL.

ABORT_DIR := build/abort
ABORT_SRC := $(ABORT_DIR)/src
ABORT_PATCH ?= eco/abort.patch
ABORT_SYNTH_DIR := $(ABORT_DIR)/synth
ABORT_NETLIST := $(ABORT_SYNTH_DIR)/$(TOP).v
ABORT_PATCH_DIR := $(ABORT_DIR)/eco
ABORT_PATCH_TCL := $(ABORT_PATCH_DIR)/netlist_patch.tcl
ABORT_START_DB ?= $(ECO_RESULTS)/6_final.odb
ABORT_START_NETLIST ?= $(ECO_RESULTS)/6_final.v
ABORT_SDC := $(ABORT_SRC)/constraints/$(TOP).func.sdc
ABORT_SOURCES := design.json $(shell find rtl model tb tests constraints -type f -not -path '*/__pycache__/*' | sort)

# RTL of the copy, read when the recipe runs because the copy may not exist yet
ABORT_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ABORT_SRC)/design.json"))["files"]))')

.PHONY: abort-src abort-synth abort-patch

# Patched copy
abort-src: $(ABORT_SRC)/design.json

$(ABORT_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(ABORT_SOURCES) $(ABORT_PATCH) eco/netlist_design.py)

# Sign-off resolves the design's paths from the project's root, so the copy's description names the copy
$(ABORT_SRC)/design.json: $(ABORT_DIR)/stamps/src.sum
	rm -rf $(ABORT_SRC) && mkdir -p $(ABORT_SRC)
	cp -r rtl model tb tests constraints design.json $(ABORT_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ABORT_SRC) < $(ABORT_PATCH)
	python3 eco/netlist_design.py $@ $(ABORT_SRC)/

# Synthesis of the copy, with the frozen script
abort-synth: $(ABORT_NETLIST)

$(ABORT_SYNTH_DIR)/inputs.sum: $(ABORT_SRC)/design.json $(DONT_USE) FORCE
	$(call stamp,$(ABORT_DIR)/stamps/src.sum $(ABORT_SRC)/design.json tools/synth.tcl $(ABORT_SDC) $(DONT_USE) $(CELL_LIB) \
	    $(MACRO_LIBS),$(SYNTH))

$(ABORT_NETLIST): $(ABORT_SYNTH_DIR)/inputs.sum
	rm -rf $(ABORT_SYNTH_DIR)/stages $(ABORT_SYNTH_DIR)/hints
	mkdir -p $(ABORT_SYNTH_DIR)
	$(call synth_run,$(ABORT_SYNTH_DIR),$(ABORT_SDC),$(DONT_USE),$(ABORT_RTL),)
	$(call synth_estimate,$(ABORT_SYNTH_DIR))
	cat $(ABORT_SYNTH_DIR)/summary.txt

# Netlist patch
# The generator reads release 1.2's netlist, the patched one, both records of registers and the
# start database's netlist, and writes the patch with its manifest before any layout run.
abort-patch: $(ABORT_PATCH_TCL)

ABORT_GENERATOR := eco/netlist_patch.py eco/netlist_read.py flow/dont_use.py
ABORT_MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
ABORT_CLEAR_LIST ?= eco/netlist_clears.txt

$(ABORT_PATCH_DIR)/stamps/patch.sum: $(ABORT_NETLIST) $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SYNTH_DIR)/registers.tsv $(ABORT_NETLIST) $(ABORT_SYNTH_DIR)/registers.tsv \
	    $(ABORT_START_NETLIST) $(ABORT_GENERATOR) $(CELL_LIB) $(DONT_USE) $(ABORT_CLEAR_LIST) $(ABORT_DIR)/stamps/src.sum,$(shell command -v yosys))

$(ABORT_PATCH_TCL): $(ABORT_PATCH_DIR)/stamps/patch.sum
	@mkdir -p $(ABORT_PATCH_DIR)
	python3 eco/netlist_patch.py --before $(NETLIST) --before-registers $(SYNTH_DIR)/registers.tsv \
	    --after $(ABORT_NETLIST) --after-registers $(ABORT_SYNTH_DIR)/registers.tsv --start $(ABORT_START_NETLIST) \
	    --design $(ABORT_SRC)/design.json \
	    --liberty $(CELL_LIB) $(foreach lib,$(ABORT_MACRO_LIBS),--macro-liberty $(lib)) --dont-use $(DONT_USE) \
	    $(if $(ABORT_CLEAR_LIST),--clear-list $(ABORT_CLEAR_LIST)) --out $(ABORT_PATCH_DIR) \
	    | tee $(ABORT_PATCH_DIR)/netlist_patch.log

# Proof of the final netlist
# The ECO's final netlist must equal the patched RTL in the synthesis tool's equivalence run, with the
# patched netlist's hints. As in the eq rule, the scan outputs leave both designs and scan_en and
# test_mode are held low. The layout's clock tree is taken out of the netlist before the check, because the
# equivalence checker pairs no clock gate that the layout added. eq_netlist.py removes clock buffers
# and inverter pairs, the free gate and every bank gate whose flip-flops load on the gate's own enable,
# and gives resized gates back their synthesized master. It stops on anything else. The clocks and
# held inputs given to it must be those of the job, because the removed gates' test enables are
# taken as held low.
ABORT_EQ_FINAL_DIR ?= $(ABORT_DIR)/eq_final
ABORT_EQ_FINAL_REAL = $(shell readlink -f $(dir $(ABORT_EQ_FINAL_DIR)))/$(notdir $(ABORT_EQ_FINAL_DIR))/run
ABORT_EQ_FINAL_NETLIST := $(ABORT_EQ_FINAL_DIR)/no_clock_tree.v
ABORT_EQ_FINAL_INPUT ?= $(LAYOUT_DIR)/results/sky130hd/$(TOP)/abort/6_final.v

.PHONY: abort-final-eq
abort-final-eq: $(ABORT_EQ_FINAL_DIR)/pass

$(ABORT_EQ_FINAL_DIR)/inputs.sum: $(ABORT_EQ_FINAL_INPUT) $(ABORT_NETLIST) FORCE
	$(call stamp,$(ABORT_DIR)/stamps/src.sum $(ABORT_EQ_FINAL_INPUT) $(ABORT_NETLIST) eco/eq_netlist.py eco/eq_netlist_test.py \
	    flow/dont_use.py tools/eq_abort_job.yaml flow/drop_ports.py $(CELL_LIB) $(MACRO_LIBS),$(SYNTH) $(EQUIV))

$(ABORT_EQ_FINAL_DIR)/pass: $(ABORT_EQ_FINAL_DIR)/inputs.sum
	rm -f $@
	python3 eco/eq_netlist_test.py $(CELL_LIB) > $(ABORT_EQ_FINAL_DIR)/cases.log 2>&1 || { cat $(ABORT_EQ_FINAL_DIR)/cases.log; exit 1; }
	python3 eco/eq_netlist.py $(ABORT_EQ_FINAL_INPUT) $(ABORT_EQ_FINAL_NETLIST) --liberty $(CELL_LIB) \
	    --synthesized $(ABORT_NETLIST) --clock core_clk --clock host_clk --held scan_en=0 --held test_mode=0 \
	    --report $(ABORT_EQ_FINAL_DIR)/no_clock_tree.txt > /dev/null
	grep -v ' back from ' $(ABORT_EQ_FINAL_DIR)/no_clock_tree.txt
	rm -rf $(ABORT_EQ_FINAL_REAL) && mkdir -p $(ABORT_EQ_FINAL_REAL)/in
	$(call eq_reference,$(ABORT_EQ_FINAL_REAL)/in/ref.v,$(ABORT_RTL),$(CELL_LIB) $(MACRO_LIBS),scan_out)
	python3 flow/drop_ports.py $(ABORT_EQ_FINAL_NETLIST) $(ABORT_EQ_FINAL_REAL)/in/net.v scan_out
	cp -r $(ABORT_SYNTH_DIR)/hints $(ABORT_EQ_FINAL_REAL)/in/hints
	$(call eq_job,tools/eq_abort_job.yaml,$(ABORT_EQ_FINAL_REAL)/job.yaml,$(CELL_LIB) $(MACRO_LIBS),$(ABORT_EQ_FINAL_REAL)/in/ref.v.findings)
	$(call eq_run,$(ABORT_EQ_FINAL_REAL))
	touch $@
