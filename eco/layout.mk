# Layout of the abort ECO on the release 1.2 database
# Each stage saves its database behind a content stamp of its inputs, so a run goes on from the
# first stage whose inputs changed.

ABORT_LAYOUT_DIR := $(ABORT_DIR)/layout
ABORT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/$(TOP)/abort
ABORT_NETLIST_PATCH ?= $(ABORT_PATCH_TCL)
ABORT_LAYOUT_SDC ?= $(ABORT_SDC)
ABORT_DEF := $(ABORT_RESULTS)/6_final.def
ABORT_GDS := $(ABORT_RESULTS)/6_final.gds
ABORT_LAYOUT_REPORT := $(ABORT_LAYOUT_DIR)/$(TOP).abort.rpt

# Setup target at ss, and what repair keeps in hand over it and over zero hold at every end
ABORT_SETUP_TARGET := 1.088
ABORT_SETUP_MARGIN := 1.118
ABORT_HOLD_MARGIN := 0.05

# Sign-off's parasitics of the start at max and min RC, and the typical ones for clock-pin slew
ABORT_START_SPEF_MAX := $(ECO_DIR)/after_max.spef
ABORT_START_SPEF_MIN := $(ECO_DIR)/after_min.spef
ABORT_START_SPEF_NOM := $(ABORT_LAYOUT_DIR)/start_nom.spef
ABORT_START_SPEFS := $(ABORT_START_SPEF_MAX) $(ABORT_START_SPEF_MIN) $(ABORT_START_SPEF_NOM)

ABORT_SCRIPTS := eco/abort_common.tcl flow/cell_padding.tcl
ABORT_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach macro,$(MACROS),$(LAYOUT_DIR)/sram/$(macro)_TT_1p8V_25C.lib)
ABORT_SETTINGS = $(ROUTER_EXE) $(NUM_CORES)

# The copy's constraints come with the patched copy of the design
ABORT_SDC_SOURCE = $(if $(filter $(ABORT_SDC),$(ABORT_LAYOUT_SDC)),$(ABORT_SRC)/design.json,$(ABORT_LAYOUT_SDC))

abort_env = ABORT_THREADS=$(NUM_CORES) ABORT_WORK=$(ABORT_LAYOUT_DIR) ABORT_SRAM_DIR=$(LAYOUT_DIR)/sram \
	ABORT_SDC=$(ABORT_LAYOUT_SDC) FLOW_SCAN_FREE=1 ABORT_START_RECORD=$(ABORT_LAYOUT_DIR)/start.tcl \
	ABORT_CELLS=$(ABORT_LAYOUT_DIR)/start_cells.txt ABORT_FILLERS=$(ABORT_LAYOUT_DIR)/start_fillers.txt
abort_start_spefs = ABORT_SPEF_MAX=$(ABORT_START_SPEF_MAX) ABORT_SPEF_MIN=$(ABORT_START_SPEF_MIN) \
	ABORT_SPEF_NOM=$(ABORT_START_SPEF_NOM)

# One stage in the router: $(1) script, $(2) log name
abort_stage = $(call router_script,$(1)) > $(ABORT_LAYOUT_DIR)/logs/$(2).log 2>&1 \
	|| { grep -e ERROR -e Error $(ABORT_LAYOUT_DIR)/logs/$(2).log | tail -5; tail -5 $(ABORT_LAYOUT_DIR)/logs/$(2).log; exit 1; }

.PHONY: abort-layout abort-eco abort-groute

abort-layout: $(ABORT_GDS)

abort-eco: $(ABORT_LAYOUT_REPORT)

# Placement, clock and repair on global routes, to be judged before the detailed route
abort-groute: $(ABORT_LAYOUT_DIR)/2_clock.odb

# Typical parasitics of the start, extracted as sign-off extracts them
$(ABORT_LAYOUT_DIR)/stamps/start_nom.sum: $(ECO_GDS) FORCE
	$(call stamp,$(ECO_DEF) $(ECO_EXTRACT_FILES) $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre,$(OPENROAD))

$(ABORT_START_SPEF_NOM): $(ABORT_LAYOUT_DIR)/stamps/start_nom.sum
	@mkdir -p $(ABORT_LAYOUT_DIR)/logs
	EXTRACT_DB=$(ECO_DEF) EXTRACT_RC=nom EXTRACT_SPEF=$@ EXTRACT_THREADS=$(NUM_CORES) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(ABORT_LAYOUT_DIR)/logs/start_nom.log 2>&1 \
	    || { tail -20 $(ABORT_LAYOUT_DIR)/logs/start_nom.log; exit 1; }

# Start: slack, clock leaves, cells and fill of the release 1.2 database
$(ABORT_LAYOUT_DIR)/stamps/start.sum: $(ECO_GDS) $(ABORT_START_SPEFS) $(ABORT_SDC_SOURCE) FORCE
	$(call stamp,$(ABORT_START_DB) $(ABORT_START_SPEFS) $(ABORT_LAYOUT_SDC) $(ABORT_LIBS) $(ABORT_SCRIPTS) \
	    eco/abort_start.tcl,$(ABORT_SETTINGS))

$(ABORT_LAYOUT_DIR)/start.tcl $(ABORT_LAYOUT_DIR)/start_cells.txt $(ABORT_LAYOUT_DIR)/start_fillers.txt &: \
    $(ABORT_LAYOUT_DIR)/stamps/start.sum
	@mkdir -p $(ABORT_LAYOUT_DIR)/logs
	ABORT_START=$(ABORT_START_DB) $(abort_env) $(abort_start_spefs) ABORT_RECORD=$(ABORT_LAYOUT_DIR)/start.tcl \
	    ABORT_REPORT=$(ABORT_LAYOUT_DIR)/start.rpt $(call abort_stage,eco/abort_start.tcl,start)
	cat $(ABORT_LAYOUT_DIR)/start.rpt

# Netlist patch, placement, clock sinks, scan and spares
$(ABORT_LAYOUT_DIR)/stamps/place.sum: $(ABORT_LAYOUT_DIR)/start.tcl $(ABORT_NETLIST_PATCH) FORCE
	$(call stamp,$(ABORT_START_DB) $(ABORT_LAYOUT_DIR)/start.tcl $(ABORT_NETLIST_PATCH) $(ABORT_SCRIPTS) \
	    eco/abort_place.tcl eco/spares.tcl,$(ABORT_SETTINGS))

$(ABORT_LAYOUT_DIR)/1_place.odb $(ABORT_LAYOUT_DIR)/place.tcl &: $(ABORT_LAYOUT_DIR)/stamps/place.sum
	ABORT_START=$(ABORT_START_DB) ABORT_PATCH=$(ABORT_NETLIST_PATCH) $(abort_env) \
	    ABORT_OUTPUT=$(ABORT_LAYOUT_DIR)/1_place.odb ABORT_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl \
	    ABORT_REPORT=$(ABORT_LAYOUT_DIR)/place.rpt $(call abort_stage,eco/abort_place.tcl,place)
	cat $(ABORT_LAYOUT_DIR)/place.rpt

# Clock check and trim, and repair with new cells, on global routes
$(ABORT_LAYOUT_DIR)/stamps/clock.sum: $(ABORT_LAYOUT_DIR)/1_place.odb FORCE
	$(call stamp,$(ABORT_LAYOUT_DIR)/1_place.odb $(ABORT_LAYOUT_DIR)/place.tcl $(ABORT_LAYOUT_DIR)/start.tcl \
	    $(ABORT_LAYOUT_DIR)/start_cells.txt $(ABORT_START_SPEFS) $(ABORT_LAYOUT_SDC) $(ABORT_LIBS) $(ABORT_SCRIPTS) \
	    eco/abort_clock.tcl flow/eco.tcl flow/pre_global_route.tcl flow/config.mk flow/dont_use.py \
	    $(FLOW_HOME)/platforms/sky130hd/setRC.tcl,$(ABORT_SETTINGS) $(ABORT_SETUP_MARGIN) $(ABORT_HOLD_MARGIN))

$(ABORT_LAYOUT_DIR)/2_clock.odb $(ABORT_LAYOUT_DIR)/clock.tcl &: $(ABORT_LAYOUT_DIR)/stamps/clock.sum
	ABORT_DB=$(ABORT_LAYOUT_DIR)/1_place.odb ABORT_PLACE_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl $(abort_env) \
	    $(abort_start_spefs) ABORT_SETUP_MARGIN=$(ABORT_SETUP_MARGIN) ABORT_HOLD_MARGIN=$(ABORT_HOLD_MARGIN) \
	    ABORT_DONT_USE="$$($(FLOW_MAKE) -s print-DONT_USE_CELLS | sed 's/^[A-Z_]*: //')" \
	    ABORT_OUTPUT=$(ABORT_LAYOUT_DIR)/2_clock.odb ABORT_RECORD=$(ABORT_LAYOUT_DIR)/clock.tcl \
	    ABORT_REPORT=$(ABORT_LAYOUT_DIR)/clock.rpt $(call abort_stage,eco/abort_clock.tcl,clock)
	cat $(ABORT_LAYOUT_DIR)/clock.rpt

# Detailed routing of the changed nets, antennas and fill
$(ABORT_LAYOUT_DIR)/stamps/route.sum: $(ABORT_LAYOUT_DIR)/2_clock.odb FORCE
	$(call stamp,$(ABORT_LAYOUT_DIR)/2_clock.odb $(ABORT_LAYOUT_DIR)/place.tcl $(ABORT_LAYOUT_DIR)/clock.tcl \
	    $(ABORT_LAYOUT_DIR)/start_cells.txt $(ABORT_LAYOUT_DIR)/start_fillers.txt $(ABORT_SCRIPTS) eco/abort_route.tcl \
	    flow/pre_global_route.tcl,$(ABORT_SETTINGS))

$(ABORT_LAYOUT_DIR)/3_route.odb $(ABORT_LAYOUT_DIR)/route.tcl &: $(ABORT_LAYOUT_DIR)/stamps/route.sum
	ABORT_DB=$(ABORT_LAYOUT_DIR)/2_clock.odb ABORT_PLACE_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl \
	    ABORT_CLOCK_RECORD=$(ABORT_LAYOUT_DIR)/clock.tcl $(abort_env) \
	    ABORT_DRC=$(ABORT_LAYOUT_DIR)/route_drc.rpt ABORT_OUTPUT=$(ABORT_LAYOUT_DIR)/3_route.odb \
	    ABORT_RECORD=$(ABORT_LAYOUT_DIR)/route.tcl ABORT_REPORT=$(ABORT_LAYOUT_DIR)/route.rpt \
	    $(call abort_stage,eco/abort_route.tcl,route)
	cat $(ABORT_LAYOUT_DIR)/route.rpt

# Parasitics of the final layout at max, min and typical RC, extracted as sign-off extracts them: $(1) name
abort_extract = for rc in max min nom; do \
	    EXTRACT_DB=$(ABORT_DEF) EXTRACT_RC=$$rc EXTRACT_SPEF=$(ABORT_LAYOUT_DIR)/$(1)_$$rc.spef EXTRACT_THREADS=$(NUM_CORES) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(ABORT_LAYOUT_DIR)/logs/$(1)_$$rc.log 2>&1 \
	    || { tail -20 $(ABORT_LAYOUT_DIR)/logs/$(1)_$$rc.log; exit 1; }; done

# Metal fill, final database and GDS, by the flow's own steps
# The first finish is a draft. Routing moves the clock a little through the new wires beside it, so
# the draft is extracted, and where the fast corner's skew has become a larger share than the slow
# corner's, the trim of release 1.2 runs on the routed database with those parasitics, and the
# trimmed database is finished again.
$(ABORT_LAYOUT_DIR)/stamps/finish.sum: $(ABORT_LAYOUT_DIR)/3_route.odb FORCE
	$(call stamp,$(ABORT_LAYOUT_DIR)/3_route.odb $(ABORT_LAYOUT_DIR)/place.tcl $(ABORT_LAYOUT_DIR)/start_cells.txt \
	    $(ECO_RESULTS)/5_route.sdc $(ABORT_LAYOUT_SDC) $(ABORT_LIBS) $(ABORT_SCRIPTS) eco/abort_trim.tcl flow/eco.tcl \
	    flow/pre_global_route.tcl \
	    $(ECO_EXTRACT_FILES) $(foreach rc,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
	    flow/config.mk flow/gds_pins.py,$(FLOW_SETTINGS) $(OPENROAD))

$(ABORT_GDS) $(ABORT_LAYOUT_DIR)/trim.tcl &: $(ABORT_LAYOUT_DIR)/stamps/finish.sum
	@mkdir -p $(ABORT_RESULTS)
	rm -f $(ABORT_LAYOUT_DIR)/4_trim.odb
	cp $(ABORT_LAYOUT_DIR)/3_route.odb $(ABORT_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ABORT_RESULTS)/5_route.sdc
	$(FLOW_MAKE) $$($(FLOW_MAKE) -s print-KLAYOUT_TECH_FILE | sed 's/^[A-Z_]*: //')
	$(FLOW_MAKE) FLOW_VARIANT=abort do-finish do-gds
	python3 flow/gds_pins.py $(ABORT_GDS)
	$(call abort_extract,draft)
	ABORT_DB=$(ABORT_LAYOUT_DIR)/3_route.odb ABORT_PLACE_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl $(abort_env) \
	    ABORT_SPEF_MAX=$(ABORT_LAYOUT_DIR)/draft_max.spef ABORT_SPEF_MIN=$(ABORT_LAYOUT_DIR)/draft_min.spef \
	    ABORT_SPEF_NOM=$(ABORT_LAYOUT_DIR)/draft_nom.spef \
	    ABORT_DRC=$(ABORT_LAYOUT_DIR)/trim_drc.rpt ABORT_OUTPUT=$(ABORT_LAYOUT_DIR)/4_trim.odb \
	    ABORT_RECORD=$(ABORT_LAYOUT_DIR)/trim.tcl ABORT_REPORT=$(ABORT_LAYOUT_DIR)/trim.rpt \
	    $(call abort_stage,eco/abort_trim.tcl,trim)
	cat $(ABORT_LAYOUT_DIR)/trim.rpt
	if [ -f $(ABORT_LAYOUT_DIR)/4_trim.odb ]; then \
	    cp $(ABORT_LAYOUT_DIR)/4_trim.odb $(ABORT_RESULTS)/5_route.odb \
	    && $(FLOW_MAKE) FLOW_VARIANT=abort do-finish do-gds && python3 flow/gds_pins.py $(ABORT_GDS); fi

$(ABORT_DEF): $(ABORT_GDS)

ABORT_AFTER_SPEFS := $(foreach rc,max min nom,$(ABORT_LAYOUT_DIR)/after_$(rc).spef)

$(ABORT_LAYOUT_DIR)/stamps/after.sum: $(ABORT_GDS) FORCE
	$(call stamp,$(ABORT_DEF) $(ECO_EXTRACT_FILES) \
	    $(foreach rc,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre),$(OPENROAD))

$(ABORT_AFTER_SPEFS) &: $(ABORT_LAYOUT_DIR)/stamps/after.sum
	$(call abort_extract,after)

# Record
# The changes and the figures against the start, met5 against the start's, then the own clock check
# on the extracted result and the scan flush of its chains, whose check lets the spare flops, clocked
# by a tie cell, stay out of them.
$(ABORT_LAYOUT_DIR)/stamps/record.sum: $(ABORT_GDS) $(ABORT_AFTER_SPEFS) FORCE
	$(call stamp,$(ECO_DEF) $(ABORT_DEF) $(ABORT_RESULTS)/6_final.odb $(ABORT_AFTER_SPEFS) $(ABORT_LAYOUT_DIR)/start.tcl \
	    $(ABORT_LAYOUT_DIR)/place.tcl $(ABORT_LAYOUT_DIR)/clock.tcl $(ABORT_LAYOUT_DIR)/route.tcl \
	    $(ABORT_LAYOUT_DIR)/trim.tcl $(ABORT_LAYOUT_DIR)/start_cells.txt $(ABORT_LAYOUT_SDC) $(ABORT_LIBS) $(ABORT_SCRIPTS) eco/abort_record.tcl \
	    scripts/check_clock.tcl scripts/check_clock.py scripts/scan_chains.py scripts/scan_flush_tb.sv \
	    eco/frozen_table.py signoff/$(TOP)_eco.frozen.toml $(ABORT_PATCH_DIR)/netlist_patch.manifest \
	    $(FUNC_SDC),$(ABORT_SETTINGS) $(ABORT_SETUP_TARGET))

$(ABORT_LAYOUT_REPORT): $(ABORT_LAYOUT_DIR)/stamps/record.sum
	python3 eco/frozen_table.py $(ABORT_PATCH_DIR)/netlist_patch.manifest $(ABORT_LAYOUT_DIR)/frozen.toml
	cmp -s $(ABORT_LAYOUT_DIR)/frozen.toml signoff/$(TOP)_eco.frozen.toml \
	    || { echo "signoff/$(TOP)_eco.frozen.toml differs from the patch's: write it again with eco/frozen_table.py"; exit 1; }
	ABORT_FINAL=$(ABORT_RESULTS)/6_final.odb ABORT_PLACE_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl \
	    ABORT_CLOCK_RECORD=$(ABORT_LAYOUT_DIR)/clock.tcl ABORT_ROUTE_RECORD=$(ABORT_LAYOUT_DIR)/route.tcl \
	    ABORT_TRIM_RECORD=$(ABORT_LAYOUT_DIR)/trim.tcl $(abort_env) \
	    ABORT_SPEF_MAX=$(ABORT_LAYOUT_DIR)/after_max.spef ABORT_SPEF_MIN=$(ABORT_LAYOUT_DIR)/after_min.spef \
	    ABORT_SPEF_NOM=$(ABORT_LAYOUT_DIR)/after_nom.spef ABORT_SETUP_TARGET=$(ABORT_SETUP_TARGET) \
	    ABORT_REPORT=$(ABORT_LAYOUT_DIR)/record.txt \
	    $(call abort_stage,eco/abort_record.tcl,record) || { cat $(ABORT_LAYOUT_DIR)/record.txt; exit 1; }
	start=$$(grep -E 'met5|M5' $(ECO_DEF) | md5sum) && final=$$(grep -E 'met5|M5' $(ABORT_DEF) | md5sum) \
	    && [ "$$start" = "$$final" ] || { echo "met5 of $(ABORT_DEF) differs from the start's"; exit 1; }
	$(MAKE) --no-print-directory own-check-clock CHECK_DIR=$(ABORT_LAYOUT_DIR)/checks CHECK_DEF=$(ABORT_DEF) \
	    CHECK_SPEF_MAX=$(ABORT_LAYOUT_DIR)/after_max.spef CHECK_SPEF_MIN=$(ABORT_LAYOUT_DIR)/after_min.spef \
	    > $(ABORT_LAYOUT_DIR)/logs/clock_check.log 2>&1 || { tail -20 $(ABORT_LAYOUT_DIR)/logs/clock_check.log; exit 1; }
	$(MAKE) --no-print-directory own-check-scan_flush CHECK_DIR=$(ABORT_LAYOUT_DIR)/checks \
	    CHECK_NETLIST=$(ABORT_RESULTS)/6_final.v > $(ABORT_LAYOUT_DIR)/logs/scan_flush.log 2>&1 \
	    || { tail -20 $(ABORT_LAYOUT_DIR)/logs/scan_flush.log; exit 1; }
	{ cat $(ABORT_LAYOUT_DIR)/record.txt; echo; echo "met5: shapes, vias and fill as in the start"; \
	    echo; echo "Own clock check on the extracted result:"; \
	    cat $(ABORT_LAYOUT_DIR)/logs/clock_check.log; echo; echo "Scan flush of the chains:"; \
	    grep -e '^chain' -e '^SCAN' -e 'scan flops' $(ABORT_LAYOUT_DIR)/logs/scan_flush.log; } > $@
	cat $@

# The own sign-off scripts on the ECO layout, the patched copy and its synthesized netlist
ABORT_CHECKS = CHECK_DIR=build/checks_abort CHECK_DEF=$(ABORT_DEF) CHECK_NETLIST=$(ABORT_RESULTS)/6_final.v \
	CHECK_SYNTH_NETLIST=$(ABORT_NETLIST) CHECK_SPEF_MAX=$(ABORT_LAYOUT_DIR)/after_max.spef \
	CHECK_SPEF_MIN=$(ABORT_LAYOUT_DIR)/after_min.spef CHECK_SDC=$(ABORT_SDC) \
	CHECK_RTL="$(ABORT_RTL)" CHECK_SRAM_MODELS="$(wildcard $(ABORT_SRC)/model/sram/*.v)" \
	OWN_CHECKS="utilization outline layers pin_order approved_cells hold_buffer_area scan_flush reset_unknowns clock \
	abort_netlists abort_equivalence"
