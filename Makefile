# Valga-ACQ build

include tools/tools.mk
include tools/commands.mk

TOP := valga_acq
NUM_CORES ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# Sources, from the design description
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design_list,d["files"])
BENCH := $(call design_list,d["bench"]["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
FUNC_SDC := constraints/$(TOP).func.sdc
FLOW_FILES := $(filter-out flow/check_placed.tcl flow/drop_ports.py flow/gds_pins.py flow/picture.tcl,$(shell find flow -type f -not -path '*/__pycache__/*' | sort))

# Port-only modules for units that are not written yet, named on the command line while the RTL grows
SYNTH_STUBS ?=

# Build folders
SYNTH_DIR := build/synth
LAYOUT_DIR := build/flow
FLOW_RESULTS := $(LAYOUT_DIR)/results/sky130hd/$(TOP)/base
EQ_DIR := build/eq
SIM_DIR := build/sim

NETLIST := $(SYNTH_DIR)/$(TOP).v
DONT_USE := $(SYNTH_DIR)/dont_use.txt
FLOORPLAN_DB := $(FLOW_RESULTS)/2_floorplan.odb
FLOORPLAN_DEF := $(FLOORPLAN_DB).def
PLACED_DB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_DEF := $(PLACED_DB).def
PLACED_NETLIST := $(PLACED_DB).v
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
GROUTE_DB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: synth floorplan place cts groute route final picture eq early floorplan-check signoff test sim clean FORCE
FORCE:

# Content stamps
# Each stage hashes the content of its inputs and settings into a stamp that is rewritten only when
# the hash changes, so a stage runs again for changed content and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Approved cell subset
$(SYNTH_DIR)/dont_use.sum: FORCE
	$(call stamp,flow/dont_use.py $(CELL_LIB))

$(DONT_USE): $(SYNTH_DIR)/dont_use.sum
	@mkdir -p $(@D)
	python3 flow/dont_use.py $(CELL_LIB) > $@

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sum: $(DONT_USE) FORCE
	$(call stamp,design.json $(RTL) $(SYNTH_STUBS) tools/synth.tcl $(FUNC_SDC) $(DONT_USE) $(CELL_LIB) $(MACRO_LIBS),$(SYNTH))

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(FUNC_SDC),$(DONT_USE),$(RTL),$(SYNTH_STUBS))
	$(call synth_estimate,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/summary.txt

# Layout
# Each stage calls the flow's own steps directly, so that only the stamps decide what runs.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(ROUTER_EXE) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)
FLOW_SETTINGS = $(ROUTER_EXE) $(NUM_CORES) $(FLOW_HOME)

floorplan: $(FLOORPLAN_DB)

$(LAYOUT_DIR)/stamps/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_FILES) $(FUNC_SDC),$(FLOW_SETTINGS))

# The flow's own rules make its run-time copies of the macro views first
$(FLOORPLAN_DB): $(LAYOUT_DIR)/stamps/floorplan.sum
	views=$$($(FLOW_MAKE) -s print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //'); \
	    [ -z "$$views" ] || $(FLOW_MAKE) $$views
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan

place: $(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_DIR)/placed.pass

$(LAYOUT_DIR)/stamps/place.sum: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_FILES) $(FUNC_SDC),$(FLOW_SETTINGS))

$(PLACED_DB): $(LAYOUT_DIR)/stamps/place.sum
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Constraints that match nothing, unconstrained endpoints, illegal macros and open supplies stop the flow here
$(LAYOUT_DIR)/stamps/placed_check.sum: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(FUNC_SDC) flow/check_placed.tcl)

$(LAYOUT_DIR)/placed.pass: $(LAYOUT_DIR)/stamps/placed_check.sum
	rm -f $@
	ODB_FILE=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) FLOW_SCAN_FREE=1 $(call router_script,flow/check_placed.tcl)
	touch $@

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_DB)
	$(FLOW_MAKE) $(notdir $(PLACED_DEF)) $(notdir $(PLACED_NETLIST))

cts: $(CTS_DB)

$(LAYOUT_DIR)/stamps/cts.sum: $(PLACED_DB) $(LAYOUT_DIR)/placed.pass FORCE
	$(call stamp,$(PLACED_DB) $(FLOW_FILES) $(FUNC_SDC),$(FLOW_SETTINGS))

$(CTS_DB): $(LAYOUT_DIR)/stamps/cts.sum
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global routing is judged (overflow, slack) before the detailed router runs
groute: $(GROUTE_DB)

$(LAYOUT_DIR)/stamps/groute.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FLOW_FILES) $(FUNC_SDC),$(FLOW_SETTINGS))

$(GROUTE_DB): $(LAYOUT_DIR)/stamps/groute.sum
	$(FLOW_MAKE) do-5_1_grt

route: $(ROUTED_DB)

$(LAYOUT_DIR)/stamps/route.sum: $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) $(FLOW_FILES) $(FUNC_SDC),$(FLOW_SETTINGS))

$(ROUTED_DB): $(LAYOUT_DIR)/stamps/route.sum
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FINAL_GDS)

$(LAYOUT_DIR)/stamps/final.sum: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(FLOW_FILES) flow/gds_pins.py $(FUNC_SDC),$(FLOW_SETTINGS))

# The stream's technology file is a run-time copy that the flow's own rule makes first. The block's
# pin shapes are then copied to the drawing datatype, which the kit's decks read.
$(FINAL_GDS): $(LAYOUT_DIR)/stamps/final.sum
	$(FLOW_MAKE) $$($(FLOW_MAKE) -s print-KLAYOUT_TECH_FILE | sed 's/^[A-Z_]*: //')
	$(FLOW_MAKE) do-finish do-gds
	python3 flow/gds_pins.py $@

# Layout picture
PICTURE := $(LAYOUT_DIR)/$(TOP).png

picture: $(PICTURE)

$(PICTURE): $(FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def PICTURE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Equivalence of the placed, scan-stitched netlist with the RTL
# The scan outputs leave both designs, scan_en is held low, and the check runs in the real folder
# below the build link with its inputs one folder further down.
EQ_REAL = $(shell readlink -f build)/eq/run

eq: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sum: $(PLACED_NETLIST) $(NETLIST) FORCE
	$(call stamp,design.json $(RTL) $(PLACED_NETLIST) $(NETLIST) tools/eq_job.yaml flow/drop_ports.py $(CELL_LIB) $(MACRO_LIBS),$(SYNTH) $(EQUIV))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sum
	rm -f $@
	rm -rf $(EQ_REAL) && mkdir -p $(EQ_REAL)/in
	$(call eq_reference,$(EQ_REAL)/in/ref.v,$(RTL),$(CELL_LIB) $(MACRO_LIBS),scan_out)
	python3 flow/drop_ports.py $(PLACED_NETLIST) $(EQ_REAL)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages
	$(call eq_job,tools/eq_job.yaml,$(EQ_REAL)/job.yaml,$(CELL_LIB) $(MACRO_LIBS),$(EQ_REAL)/in/ref.v.findings)
	$(call eq_run,$(EQ_REAL))
	touch $@

# Sign-off
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# The placed design and the flow's settings against the floorplan and scan targets
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(FLOORPLAN_DEF): $(FLOORPLAN_DB)
	$(FLOW_MAKE) $(notdir $(FLOORPLAN_DEF))

floorplan-check: $(FLOORPLAN_DEF) $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	    $(foreach lef,$(PLATFORM_LEFS) $(wildcard $(LAYOUT_DIR)/sram/*.lef),--lef $(lef))

# The command's verdict first, then the project's own scripts, which run whatever the verdict was
signoff: $(FINAL_GDS) $(NETLIST) $(FLOORPLAN_DEF)
	status=0; signoff run signoff/$(TOP).toml || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; exit $$status

test:
	bash scripts/test.sh

# Bench in the simulator, one run for each entry of the design's run list
BENCH_RUNS := $(call design_list,["\"" + run + "\"" for run in d["bench"]["plusargs"]])

sim:
	@mkdir -p $(SIM_DIR)
	printf '%s\n' +incdir+tb --timescale 1ns/1ps $(RTL) $(wildcard model/sram/*.v) $(wildcard tb/cells/*.v) $(BENCH) > $(SIM_DIR)/files.f
	@failed=0; index=0; for run in $(BENCH_RUNS); do \
	    index=$$((index + 1)); log=$(SIM_DIR)/run$$index.log; \
	    if $(call sim_run,$(SIM_DIR)/files.f,$(BENCH_TOP),$$run,$$log) && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  $$run"; else echo "FAIL  $$run (see $$log)"; failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(SIM_DIR) build/signoff

# Own sign-off scripts
-include scripts/checks.mk
