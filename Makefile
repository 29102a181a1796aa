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
FLOW_FILES := $(filter-out flow/check_placed.tcl flow/drop_ports.py flow/gds_pins.py flow/picture.tcl flow/clock_picture.tcl flow/clock_picture.py,$(shell find flow -type f -not -path '*/__pycache__/*' | sort))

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

.PHONY: synth floorplan place cts groute route final eco picture clock-picture eq early floorplan-check signoff signoff-metal signoff-metal-layout signoff-abort signoff-frozen test unit sim clean FORCE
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
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(FUNC_SDC),$(DONT_USE),$(RTL),$(SYNTH_STUBS))
	$(call synth_estimate,$(SYNTH_DIR))
	cat $(SYNTH_DIR)/summary.txt

# Layout
# Each stage calls the flow's own steps directly, so that only the stamps decide what runs.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) CLOCK_TREE=$(CLOCK_TREE) OPENROAD_EXE=$(ROUTER_EXE) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)
CLOCK_TREE ?= trunk
FLOW_SETTINGS = $(ROUTER_EXE) $(NUM_CORES) $(FLOW_HOME) $(CLOCK_TREE)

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

# ECO on extracted parasitics
# The routed block is repaired on the parasitics of its final layout, extracted from the DEF as
# sign-off extracts them, and finished again as a flow variant of its own, whose final layout
# sign-off reads. OpenROAD extracts, because the router's own extraction read setup 0.12 ns worse
# than sign-off's at ss. The record compares the final layouts before and after the ECO.
# A derivative's copy may add to the repair step: the files and settings it reads (ECO_REPAIR_FILES,
# ECO_REPAIR_SETTINGS), the folders it writes (ECO_REPAIR_DIRS) and the variables its script takes
# (ECO_REPAIR_VARIABLES), in a make file of its own, derivative.mk, that is read after these rules.
# The project has no such file, and the four stay empty.
ECO_DIR := $(LAYOUT_DIR)/eco
ECO_RESULTS := $(LAYOUT_DIR)/results/sky130hd/$(TOP)/eco
ECO_DB := $(ECO_RESULTS)/5_route.odb
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_REPORT := $(ECO_DIR)/$(TOP).eco.rpt

eco: $(ECO_REPORT)

ECO_LIBS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach macro,$(MACROS),$(LAYOUT_DIR)/sram/$(macro)_TT_1p8V_25C.lib)
ECO_EXTRACT_FILES := flow/extract.tcl $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(MACROS),$(LAYOUT_DIR)/sram/$(macro).lef)
ECO_REPAIR_FILES =
ECO_REPAIR_SETTINGS =
ECO_REPAIR_DIRS =
ECO_REPAIR_VARIABLES =
ECO_TIMING = ECO_THREADS=$(NUM_CORES) ECO_SPEF_MAX=$(ECO_DIR)/$(1)_max.spef ECO_SPEF_MIN=$(ECO_DIR)/$(1)_min.spef \
	ECO_SDC=$(FUNC_SDC) FLOW_SCAN_FREE=1 ECO_RECORD=$(ECO_DIR)/record.tcl

# The ECO scripts are no input of the stages before it, and the project's own sign-off scripts
# judge the layout that sign-off reads
FLOW_FILES := $(filter-out flow/eco.tcl flow/extract.tcl,$(FLOW_FILES))
CHECK_DEF ?= $(ECO_DEF)
CHECK_NETLIST ?= $(ECO_RESULTS)/6_final.v

# Parasitics at the setup (max) and hold (min) corners, of the final layout before and after the ECO
ECO_BEFORE_STAMPS := $(ECO_DIR)/stamps/before_max.sum $(ECO_DIR)/stamps/before_min.sum
ECO_AFTER_STAMPS := $(ECO_DIR)/stamps/after_max.sum $(ECO_DIR)/stamps/after_min.sum

$(ECO_BEFORE_STAMPS): $(ECO_DIR)/stamps/before_%.sum: $(FINAL_GDS) FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.def $(ECO_EXTRACT_FILES) $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$*.calibre,$(OPENROAD))

$(ECO_AFTER_STAMPS): $(ECO_DIR)/stamps/after_%.sum: $(ECO_GDS) FORCE
	$(call stamp,$(ECO_DEF) $(ECO_EXTRACT_FILES) $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$*.calibre,$(OPENROAD))

$(ECO_DIR)/before_max.spef $(ECO_DIR)/before_min.spef: $(ECO_DIR)/before_%.spef: $(ECO_DIR)/stamps/before_%.sum
	@mkdir -p $(ECO_DIR)/logs
	EXTRACT_DB=$(FLOW_RESULTS)/6_final.def EXTRACT_RC=$* EXTRACT_SPEF=$@ EXTRACT_THREADS=$(NUM_CORES) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(ECO_DIR)/logs/before_$*.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/before_$*.log; exit 1; }

$(ECO_DIR)/after_max.spef $(ECO_DIR)/after_min.spef: $(ECO_DIR)/after_%.spef: $(ECO_DIR)/stamps/after_%.sum
	@mkdir -p $(ECO_DIR)/logs
	EXTRACT_DB=$(ECO_DEF) EXTRACT_RC=$* EXTRACT_SPEF=$@ EXTRACT_THREADS=$(NUM_CORES) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(ECO_DIR)/logs/after_$*.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/after_$*.log; exit 1; }

# Repair, placement and routing of what changed, with the flow's list of barred cells
$(ECO_DIR)/stamps/repair.sum: $(ROUTED_DB) $(ECO_DIR)/before_max.spef $(ECO_DIR)/before_min.spef FORCE
	$(call stamp,$(ROUTED_DB) $(ECO_DIR)/before_max.spef $(ECO_DIR)/before_min.spef $(FLOW_FILES) flow/eco.tcl \
	    $(ECO_REPAIR_FILES) $(FUNC_SDC) $(ECO_LIBS),$(FLOW_SETTINGS)$(if $(ECO_REPAIR_SETTINGS), $(ECO_REPAIR_SETTINGS)))

$(ECO_DB) $(ECO_DIR)/record.tcl &: $(ECO_DIR)/stamps/repair.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs $(ECO_REPAIR_DIRS)
	$(ECO_REPAIR_VARIABLES) ECO_STEP=repair ECO_DB=$(ROUTED_DB) $(call ECO_TIMING,before) ECO_OUTPUT=$(ECO_DB) ECO_DRC=$(ECO_DIR)/route_drc.rpt \
	    ECO_DONT_USE="$$($(FLOW_MAKE) -s print-DONT_USE_CELLS | sed 's/^[A-Z_]*: //')" \
	    $(call router_script,flow/eco.tcl) > $(ECO_DIR)/logs/repair.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/repair.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Fill, final database and GDS, by the flow's own steps as in the base variant
$(ECO_DIR)/stamps/finish.sum: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(FLOW_FILES) flow/gds_pins.py $(FUNC_SDC),$(FLOW_SETTINGS))

$(ECO_GDS): $(ECO_DIR)/stamps/finish.sum
	$(FLOW_MAKE) $$($(FLOW_MAKE) -s print-KLAYOUT_TECH_FILE | sed 's/^[A-Z_]*: //')
	$(FLOW_MAKE) FLOW_VARIANT=eco do-finish do-gds
	python3 flow/gds_pins.py $@

$(ECO_DEF): $(ECO_GDS)

# The flow's run-time copies of the macro views, which the extraction script reads from this build
.PHONY: sram-views
sram-views:
	views=$$($(FLOW_MAKE) -s print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //'); \
	    [ -z "$$views" ] || $(FLOW_MAKE) $$views

# Fill, final database and GDS of a variant whose routed database and constraints another stage
# has written, such as a metal-only change made from another copy's layout
.PHONY: variant-finish
variant-finish:
	views=$$($(FLOW_MAKE) -s print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //'); \
	    [ -z "$$views" ] || $(FLOW_MAKE) $$views
	$(FLOW_MAKE) $$($(FLOW_MAKE) -s print-KLAYOUT_TECH_FILE | sed 's/^[A-Z_]*: //')
	$(FLOW_MAKE) FLOW_VARIANT=$(FINISH_VARIANT) do-finish do-gds
	python3 flow/gds_pins.py $(LAYOUT_DIR)/results/sky130hd/$(TOP)/$(FINISH_VARIANT)/6_final.gds

# Record of the changes and of the slacks before and after, which also holds the hold buffers
# and the SRAM address pins
$(ECO_DIR)/stamps/check.sum: $(ECO_DIR)/record.tcl $(ECO_DIR)/after_max.spef $(ECO_DIR)/after_min.spef FORCE
	$(call stamp,$(ECO_DIR)/record.tcl $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/after_max.spef $(ECO_DIR)/after_min.spef \
	    flow/eco.tcl $(FUNC_SDC) $(ECO_LIBS),$(FLOW_SETTINGS))

$(ECO_REPORT): $(ECO_DIR)/stamps/check.sum
	ECO_STEP=check ECO_DB=$(ECO_RESULTS)/6_final.odb $(call ECO_TIMING,after) ECO_REPORT=$@ \
	    $(call router_script,flow/eco.tcl) > $(ECO_DIR)/logs/check.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/check.log; exit 1; }
	cat $@

# Release 1.3: the abort as an ECO on the release 1.2 database
-include eco/patch.mk
-include eco/layout.mk
-include eco/bench.mk
-include eco/picture.mk
-include eco/metal.mk
-include fast/fast.mk
-include fast/status.mk
-include fast/bench.mk
-include fast/compare.mk
-include compact/compact.mk
-include compact/status.mk
# A derivative's changes to these rules, in its copy only
include $(wildcard derivative.mk)

# Layout picture, of release 1.5's layout, or of the ECO stage's layout where the metal ECO's rules are
# not included, as in the derivatives' copies
PICTURE := $(LAYOUT_DIR)/$(TOP).png
PICTURE_DEF := $(if $(METAL_DEF),$(METAL_DEF),$(ECO_DEF))
PICTURE_GDS := $(if $(METAL_GDS),$(METAL_GDS),$(ECO_GDS))

picture: $(PICTURE)

$(PICTURE): $(PICTURE_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$@ \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Clock tree picture
CLOCK_PICTURE := $(LAYOUT_DIR)/$(TOP)_clock.png

clock-picture: $(CLOCK_PICTURE)

# The GUI draws the main view and the inset apart, and the compositor puts them together.
CLOCK_PICTURE_PARTS := $(LAYOUT_DIR)/clock_picture

$(CLOCK_PICTURE): $(PICTURE_GDS) flow/clock_picture.tcl flow/clock_picture.py
	rm -rf $(CLOCK_PICTURE_PARTS) && mkdir -p $(CLOCK_PICTURE_PARTS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) PICTURE_PARTS=$(CLOCK_PICTURE_PARTS) \
	    $(OPENROAD) -exit -no_init flow/clock_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/clock_picture.log; exit 1; }
	python3 flow/clock_picture.py $(CLOCK_PICTURE_PARTS) $@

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
	cp -r $(SYNTH_DIR)/hints $(EQ_REAL)/in/hints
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

# The command's verdict first, then the project's own scripts, which run whatever the verdict was.
# SIGNOFF_FLAGS passes options such as --record or --release. signoff-metal judges release 1.5, the
# metal-only ECO, with the own scripts on its layout, fast-signoff release 2.1, the grade, and
# compact-signoff release 3.2, the compact derivative; signoff-abort judges release 1.3 and
# signoff-frozen release 1.2, each as it was signed off. The layout of each maintained release has
# a target of its own (signoff-metal-layout, fast-signoff-layout, compact-signoff-layout).
SIGNOFF_FLAGS ?=

signoff-metal-layout: metal-eco $(DROPPED_NETLIST) $(FLOORPLAN_DEF)

signoff-metal: signoff-metal-layout
	status=0; signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory own-checks $(METAL_CHECKS) || status=1; exit $$status

# Every maintained release: 1.5, 2.1 and 3.2
# Each layout is built at the eight threads that its release was signed off at, so that it repeats
# byte for byte: the layout of its start (1.3, 2.0 or 3.1) and the metal-only change on it. Two
# layouts are built side by side at most, and the sign-off command runs for one release at a time,
# beside one layout build: 1.5's layout is built while 2.1 is built and judged, then 3.2's layout
# while 1.5 is judged, and 3.2 is judged last. Each step logs into build/releases.
RELEASES_DIR := build/releases
RELEASE_THREADS := 8
RELEASES = 1.5:signoff-metal:$(TOP)_metal:$(METAL_RESULTS) \
	2.1:fast-signoff:$(TOP)_fast:build/fast/work/flow/results/sky130hd/$(TOP)/eco \
	3.2:compact-signoff:$(TOP)_compact:build/compact/work/flow/results/sky130hd/$(TOP)/eco

# $(1) release, $(2) step (layout or signoff), $(3) target
release_step = { step_start=$$(date +%s); \
	if [ $(2) = layout ] || [ "$$(cat $(RELEASES_DIR)/$(1)-layout.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory -j1 $(3) NUM_CORES=$(RELEASE_THREADS) > $(RELEASES_DIR)/$(1)-$(2).log 2>&1; \
	    echo $$? > $(RELEASES_DIR)/$(1)-$(2).status; \
	else echo "layout failed" > $(RELEASES_DIR)/$(1)-$(2).log; echo 1 > $(RELEASES_DIR)/$(1)-$(2).status; fi; \
	echo $$(( $$(date +%s) - step_start )) > $(RELEASES_DIR)/$(1)-$(2).seconds; \
	echo "release $(1) $(2) done, exit $$(cat $(RELEASES_DIR)/$(1)-$(2).status), $$(cat $(RELEASES_DIR)/$(1)-$(2).seconds) s"; }

signoff:
	@rm -rf $(RELEASES_DIR) && mkdir -p $(RELEASES_DIR)
	@start=$$(date +%s); \
	$(call release_step,1.5,layout,signoff-metal-layout) & metal=$$!; \
	$(call release_step,2.1,layout,fast-signoff-layout); \
	$(call release_step,2.1,signoff,fast-signoff); \
	$(call release_step,3.2,layout,compact-signoff-layout) & compact=$$!; \
	wait $$metal; $(call release_step,1.5,signoff,signoff-metal); \
	wait $$compact; $(call release_step,3.2,signoff,compact-signoff); \
	echo "every release in $$(( $$(date +%s) - start )) s"; \
	python3 scripts/release_summary.py $(RELEASES_DIR) $(RELEASES)

signoff-abort: abort-eco $(ABORT_NETLIST) $(FLOORPLAN_DEF)
	status=0; signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory own-checks $(ABORT_CHECKS) || status=1; exit $$status

signoff-frozen: $(ECO_GDS) $(ECO_REPORT) $(NETLIST) $(FLOORPLAN_DEF)
	status=0; signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; exit $$status

test:
	bash scripts/test.sh

# Unit benches of the FFT, the control units, the accumulator and the peak detector, in both simulators
unit:
	$(MAKE) --no-print-directory -f tb/unit/fft.mk unit-fft
	$(MAKE) --no-print-directory -f tb/unit/ctrl.mk unit-ctrl
	$(MAKE) --no-print-directory -f tb/unit/accum.mk unit-accum

# Bench in the simulator, one run for each entry of the design's run list
BENCH_RUNS := $(call design_list,["\"" + run + "\"" for run in d["bench"]["plusargs"]])

# The clock gate bench is the design's bench with a probe bound into the gate cells, and has runs of its own
GATE_PROBE := tb/valga_gate_probe.sv
GATE_BENCH_RUNS := "+test=capture +sink=random +seed=11" "+test=reset_core +seed=12"

# $(1) folder, $(2) further bench files, $(3) runs
define sim_bench
	@mkdir -p $(1)
	printf '%s\n' +incdir+tb --timescale 1ns/1ps $(RTL) $(wildcard model/sram/*.v) $(wildcard tb/cells/*.v) $(BENCH) $(2) > $(1)/files.f
	@failed=0; index=0; for run in $(3); do \
	    index=$$((index + 1)); log=$(1)/run$$index.log; \
	    if $(call sim_run,$(1)/files.f,$(BENCH_TOP),$$run,$$log) && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  $$run"; else echo "FAIL  $$run (see $$log)"; failed=1; fi; \
	done; exit $$failed
endef

.PHONY: sim-gates

sim:
	$(call sim_bench,$(SIM_DIR),,$(BENCH_RUNS))

sim-gates:
	$(call sim_bench,$(SIM_DIR)/gates,$(GATE_PROBE),$(GATE_BENCH_RUNS))

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(SIM_DIR) $(ABORT_DIR) $(DROPPED_DIR) build/signoff

# Own sign-off scripts
-include scripts/checks.mk

# Hand-off views
# Every view is built from the routed block into build/views, each stage behind its own content
# stamp. The view scripts are no input of the layout, so they stay out of its stamps.
FLOW_FILES := $(filter-out flow/views_%.tcl,$(FLOW_FILES))

# The views are of release 1.5's layout, the metal-only ECO's, which make signoff-metal judges, and
# in a derivative's copy of the layout that the copy's caller names (make fast-views). Those of
# release 1.3 come with VIEW_DEF=$(ABORT_DEF) VIEW_GDS=$(ABORT_GDS) VIEW_RECORD=$(ABORT_LAYOUT_REPORT),
# and those of release 1.2 with VIEW_DEF=$(ECO_DEF) VIEW_GDS=$(ECO_GDS) VIEW_RECORD=$(ECO_REPORT).
VIEWS_DIR := build/views
VIEW_DEF ?= $(PICTURE_DEF)
VIEW_GDS ?= $(PICTURE_GDS)
VIEW_RECORD ?= $(if $(METAL_LAYOUT_REPORT),$(METAL_LAYOUT_REPORT),$(ECO_REPORT))
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func scan
VIEW_THREADS ?= 4
STA ?= sta
TECH_LEF := $(firstword $(PLATFORM_LEFS))
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SDC_HELPER := /opt/signoff/sdc.tcl
MODEL_SDC := $(VIEWS_DIR)/work/$(TOP).model.sdc
SCAN_MODEL_SDC := $(VIEWS_DIR)/work/$(TOP).scan.model.sdc

# Slow corner with max RC, typical with nominal and fast with min
rc_corner = $(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom))
corner_libs = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SCAN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_scan_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)

.PHONY: views views-signoff

# The ECO stage's own record must have passed too
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_LIBS) \
    $(VIEW_SCAN_LIBS) $(VIEW_RECORD)

# Layout
$(VIEWS_DIR)/stamps/gds.sum: $(VIEW_GDS) FORCE
	$(call stamp,$(VIEW_GDS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/stamps/gds.sum
	cp $(VIEW_GDS) $@

# Abstract and netlist
# The netlist must carry no supply pins. The abstract is read back against the layout, its pin
# layers must stay clear of the pins by the technology's spacing, and a router must reach every pin
# from a trivial top level without a violation.
ROUTE_DIR := $(VIEWS_DIR)/work/route

$(VIEWS_DIR)/stamps/abstract.sum: $(VIEW_GDS) FORCE
	$(call stamp,$(VIEW_DEF) $(PLATFORM_LEFS) $(MACRO_LEFS) flow/views_abstract.tcl flow/views_check_lef.tcl \
	    scripts/check_lef_pins.py flow/views_check_route.tcl,$(ROUTER_EXE) $(OPENROAD))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DIR)/stamps/abstract.sum
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_DEF=$(VIEW_DEF) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_THREADS=$(VIEW_THREADS) \
	    $(call router_script,flow/views_abstract.tcl) > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	! grep -n -m 5 -E '\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\(' $(VIEWS_DIR)/$(TOP).v
	LAYOUT_DEF=$(VIEW_DEF) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef $(OPENROAD) -exit -no_init flow/views_check_lef.tcl \
	    > $(VIEWS_DIR)/logs/abstract_check.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract_check.log; exit 1; }
	tail -n 1 $(VIEWS_DIR)/logs/abstract_check.log
	python3 scripts/check_lef_pins.py --tech $(TECH_LEF) $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/logs/abstract_pins.log \
	    || { cat $(VIEWS_DIR)/logs/abstract_pins.log; exit 1; }
	cat $(VIEWS_DIR)/logs/abstract_pins.log
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef VIEW_ROUTE_DIR=$(ROUTE_DIR) VIEW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) -exit -no_init flow/views_check_route.tcl > $(VIEWS_DIR)/logs/abstract_route.log 2>&1 \
	    || { grep -v -e DRT-0349 -e DRT-6000 $(VIEWS_DIR)/logs/abstract_route.log | tail -20; exit 1; }
	tail -n 2 $(VIEWS_DIR)/logs/abstract_route.log

# Parasitics, one extraction for each corner, read back on the netlist
# The extraction is sign-off's own, as in the ECO stage: OpenROAD's extractor on the final DEF, with
# the kit's cut resistances and rules. The router's own extractor gave 7 to 14% more capacitance.
VIEW_SPEF_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stamps/spef_$(corner).sum)

$(VIEW_SPEF_STAMPS): $(VIEWS_DIR)/stamps/spef_%.sum: $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).v FORCE
	$(call stamp,$(VIEW_DEF) $(VIEWS_DIR)/$(TOP).v $(RC_RULES).$(call rc_corner,$*).calibre $(ECO_EXTRACT_FILES) \
	    $(call corner_libs,$*) flow/views_check_spef.tcl,$(OPENROAD) $(STA))

$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/stamps/spef_%.sum
	@mkdir -p $(VIEWS_DIR)/logs
	EXTRACT_DB=$(VIEW_DEF) EXTRACT_RC=$(call rc_corner,$*) EXTRACT_SPEF=$@ EXTRACT_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(VIEWS_DIR)/logs/spef_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/spef_$*.log; exit 1; }
	VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$@ $(STA) -no_init -exit flow/views_check_spef.tcl \
	    > $(VIEWS_DIR)/logs/spef_$*_check.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/spef_$*_check.log; exit 1; }
	tail -n 1 $(VIEWS_DIR)/logs/spef_$*_check.log

# Constraints, one self-contained file for each mode
# Each mode's constraints are read on the routed netlist with the parasitics of all three corners,
# and written out with every port budget set against a named register's clock pin. At each corner
# the written file must read without a message and give every port the slack that the constraints
# give with sign-off's helper. They differ by at most the spread between that corner's own nearest
# register and the one shared by all three. That was about a picosecond on the builder's tree and
# 3 ps on the scripted tree of release 1.1. With the bank gates of release 1.2 no core_clk register
# lay nearer than 10.6 ps to the mean at all three corners at once. With the abort's new sinks of
# release 1.3 the best one lay 12.5 ps from the fast corner's mean, and with the three spare flops of
# release 1.4 the ports read up to 13.7 ps off at typical, so the tolerance is 14 ps.
SDC_TOLERANCE := 0.014
VIEW_SDC_STAMPS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/stamps/sdc_$(mode).sum)

$(VIEW_SDC_STAMPS): $(VIEWS_DIR)/stamps/sdc_%.sum: $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) FORCE
	$(call stamp,constraints/$(TOP).$*.sdc $(SDC_HELPER) $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) \
	    $(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))) flow/views_constraints.tcl \
	    flow/views_check_sdc.tcl flow/views_port_slack.tcl scripts/check_port_slacks.py,$(STA) $(SDC_TOLERANCE))

# The layout flow's scan flag must not reach the constraints, which then hold the test pins in
# functional mode
$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/stamps/sdc_%.sum
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	env -u FLOW_SCAN_FREE VIEW_MODE_SDC=constraints/$(TOP).$*.sdc VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEFS="$(VIEW_SPEFS)" \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SDC=$@ $(STA) -no_init -exit flow/views_constraints.tcl \
	    > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }
	! grep -n -E '^\s*source\s|^[^#]*(at_mean_arrival|mean_clock_arrival|clock_tree_built|::env)' $@
	pids=; for corner in $(VIEW_CORNERS); do \
	    work=$(VIEWS_DIR)/work/slacks_$*_$$corner; log=$(VIEWS_DIR)/logs/sdc_$*_$$corner; \
	    { env -u FLOW_SCAN_FREE VIEW_TREE_BUILT=1 VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	        VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef VIEW_SDC=constraints/$(TOP).$*.sdc VIEW_SLACKS=$$work.helper.txt \
	        $(STA) -no_init -exit flow/views_check_sdc.tcl > $$log.helper.log 2>&1 \
	    && VIEW_CORNER=$$corner VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	        VIEW_SDC=$@ VIEW_SLACKS=$$work.txt $(STA) -no_init -exit flow/views_check_sdc.tcl > $$log.view.log 2>&1 \
	    && python3 scripts/check_port_slacks.py --quiet-read --tolerance $(SDC_TOLERANCE) $$work.helper.txt $$work.txt \
	        > $$log.check.log; } & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(VIEW_CORNERS); do log=$(VIEWS_DIR)/logs/sdc_$*_$$corner; echo "$* $$corner:"; \
	    grep -q '^PORT SLACKS PASS' $$log.check.log 2>/dev/null && tail -n 4 $$log.check.log \
	    || tail -n 5 $$log.helper.log $$log.view.log $$log.check.log; done; \
	exit $$status

# Timing models, one session for each corner and mode
# With several corners loaded, the fast model would take the slow corner's clock-to-output. Each
# model is written from a copy of its mode's constraints without set_driving_cell, so that the
# chip's own drivers count once. The scan models cover shift alone, with scan_en and test_mode held.
$(MODEL_SDC): $(VIEWS_DIR)/$(TOP).func.sdc
	@mkdir -p $(@D)
	{ echo '# Generated by make views from $<, with the port drivers left out'; \
	    grep -v '^set_driving_cell' $<; } > $@.tmp
	! grep -n -w set_driving_cell $@.tmp
	mv $@.tmp $@

$(SCAN_MODEL_SDC): $(VIEWS_DIR)/$(TOP).scan.sdc
	@mkdir -p $(@D)
	{ echo '# Generated by make views from $<, with the port drivers left out'; \
	    grep -v '^set_driving_cell' $<; } > $@.tmp
	! grep -n -w set_driving_cell $@.tmp
	mv $@.tmp $@

# Timed through the model, every port but the resets must have the slack that the netlist has with
# the same mode's constraints and parasitics. The resets are bounded by a maximum delay that leaves
# the clock latency out, in both modes, which the model's recovery arcs count in.
MODEL_TOLERANCE := 0.02

# One model: $(1) constraints it is written from, $(2) mode, $(3) name of its logs and slack table
define timing_model
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	    VIEW_SDC=$(1) VIEW_LIB=$@ VIEW_THREADS=$(VIEW_THREADS) \
	    $(call router_script,flow/views_timing.tcl) > $(VIEWS_DIR)/logs/lib_$(3).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/lib_$(3).log; exit 1; }
	VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_LIB=$@ $(STA) -no_init -exit flow/views_check_lib.tcl \
	    > $(VIEWS_DIR)/logs/lib_$(3)_check.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lib_$(3)_check.log; exit 1; }
	tail -n 2 $(VIEWS_DIR)/logs/lib_$(3)_check.log
	VIEW_CORNER=$* VIEW_LIB=$@ VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_SDC=$(VIEWS_DIR)/$(TOP).$(2).sdc \
	    VIEW_REFERENCES=$(VIEWS_DIR)/work/slacks_$(2)_$*.txt VIEW_SLACKS=$(VIEWS_DIR)/work/model_slacks_$(3).txt \
	    $(STA) -no_init -exit flow/views_model_slacks.tcl > $(VIEWS_DIR)/logs/lib_$(3)_slacks.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/lib_$(3)_slacks.log; exit 1; }
	python3 scripts/check_port_slacks.py --tolerance $(MODEL_TOLERANCE) --skip core_rst_n --skip host_rst_n \
	    $(VIEWS_DIR)/work/slacks_$(2)_$*.txt $(VIEWS_DIR)/work/model_slacks_$(3).txt > $(VIEWS_DIR)/logs/lib_$(3)_model.log \
	    || { cat $(VIEWS_DIR)/logs/lib_$(3)_model.log; exit 1; }
	cat $(VIEWS_DIR)/logs/lib_$(3)_model.log
endef

# Inputs of one model: $(1) mode, $(2) constraints it is written from
model_files = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$*.spef $(2) $(VIEWS_DIR)/$(TOP).$(1).sdc \
    $(VIEWS_DIR)/work/slacks_$(1)_$*.txt $(call corner_libs,$*) flow/views_timing.tcl flow/views_check_lib.tcl \
    flow/views_model_slacks.tcl flow/views_port_slack.tcl scripts/check_port_slacks.py

VIEW_LIB_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stamps/lib_$(corner).sum)
VIEW_SCAN_LIB_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stamps/lib_scan_$(corner).sum)

$(VIEW_LIB_STAMPS): $(VIEWS_DIR)/stamps/lib_%.sum: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef $(MODEL_SDC) FORCE
	$(call stamp,$(call model_files,func,$(MODEL_SDC)),$(ROUTER_EXE) $(STA) $(MODEL_TOLERANCE))

$(VIEW_SCAN_LIB_STAMPS): $(VIEWS_DIR)/stamps/lib_scan_%.sum: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef $(SCAN_MODEL_SDC) FORCE
	$(call stamp,$(call model_files,scan,$(SCAN_MODEL_SDC)),$(ROUTER_EXE) $(STA) $(MODEL_TOLERANCE))

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/stamps/lib_%.sum
	$(call timing_model,$(MODEL_SDC),func,$*)

$(VIEW_SCAN_LIBS): $(VIEWS_DIR)/$(TOP)_scan_%.lib: $(VIEWS_DIR)/stamps/lib_scan_%.sum
	$(call timing_model,$(SCAN_MODEL_SDC),scan,scan_$*)

# Against sign-off's own output, once a sign-off run has written it
# The parasitics must equal sign-off's at each corner. Each scan model's port slacks are compared with
# the least slack that sign-off's scan-mode endpoint table gives the paths that start or end at the
# port. The model may lie 20 ps from the netlist under the hand-off constraints, and those 12 ps from
# sign-off's, so the comparison allows their sum. The table holds only each endpoint's worst path,
# so a port's figure from it is an upper bound: a model slack more than that below it is listed, not
# failed. On release 1.2 res_ready's hold path to the result registers is hidden this way behind the
# peak detector's own paths to them.
SIGNOFF_OUTPUT ?= build/signoff/$(TOP)_metal
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUTPUT)/parasitics
SIGNOFF_TIMING ?= $(SIGNOFF_OUTPUT)/timing
SPEF_TOLERANCE := 0.1
SIGNOFF_MODEL_TOLERANCE := 0.032

views-signoff: $(VIEW_SPEFS) $(VIEW_SCAN_LIBS)
	@status=0; for corner in $(VIEW_CORNERS); do echo "$$corner:"; \
	    python3 scripts/check_spef_caps.py --tolerance $(SPEF_TOLERANCE) $(SIGNOFF_PARASITICS)/$$corner.spef \
	        $(VIEWS_DIR)/$(TOP)_$$corner.spef || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do echo "scan model $$corner:"; \
	    table=$(VIEWS_DIR)/work/signoff_slacks_scan_$$corner.txt; rm -f $$table; \
	    python3 scripts/signoff_port_slacks.py $(SIGNOFF_TIMING)/scan/$$corner/sta.tsv $$table \
	    && python3 scripts/check_port_slacks.py --bound --tolerance $(SIGNOFF_MODEL_TOLERANCE) --skip core_rst_n --skip host_rst_n \
	        $$table $(VIEWS_DIR)/work/model_slacks_scan_$$corner.txt || status=1; \
	done; exit $$status
