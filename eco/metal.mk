# Release 1.4: the dropped-command status as a metal-only ECO on release 1.3's layout
# The frozen design is copied into build/dropped/src with both patches applied, and the copy is
# synthesized with the same script as releases 1.2 and 1.3.

DROPPED_DIR := build/dropped
DROPPED_SRC := $(DROPPED_DIR)/src
DROPPED_PATCH ?= eco/dropped.patch
# The status load held off during a core reset, and the register file bench's sweep of a core reset
# across a pending status capture, applied after eco/dropped.patch in every copy of revision 3
STATUS_PATCH ?= eco/status.patch
STATUS_TEST_PATCH ?= eco/status_test.patch
STATUS_PATCHES = $(STATUS_PATCH) $(STATUS_TEST_PATCH)
DROPPED_SYNTH_DIR := $(DROPPED_DIR)/synth
DROPPED_NETLIST := $(DROPPED_SYNTH_DIR)/$(TOP).v
DROPPED_SDC := $(DROPPED_SRC)/constraints/$(TOP).func.sdc
DROPPED_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(DROPPED_SRC)/design.json"))["files"]))')

.PHONY: dropped-src dropped-synth

# Patched copy
dropped-src: $(DROPPED_SRC)/design.json

$(DROPPED_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(ABORT_SOURCES) $(ABORT_PATCH) $(DROPPED_PATCH) $(STATUS_PATCHES) eco/netlist_design.py)

$(DROPPED_SRC)/design.json: $(DROPPED_DIR)/stamps/src.sum
	rm -rf $(DROPPED_SRC) && mkdir -p $(DROPPED_SRC)
	cp -r rtl model tb tests constraints design.json $(DROPPED_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(DROPPED_SRC) < $(ABORT_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(DROPPED_SRC) < $(DROPPED_PATCH)
	for patch in $(STATUS_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(DROPPED_SRC) < $$patch || exit 1; \
	done
	python3 eco/netlist_design.py $@ $(DROPPED_SRC)/

# Synthesis of the copy, with the frozen script
dropped-synth: $(DROPPED_NETLIST)

$(DROPPED_SYNTH_DIR)/inputs.sum: $(DROPPED_SRC)/design.json $(DONT_USE) FORCE
	$(call stamp,$(DROPPED_DIR)/stamps/src.sum $(DROPPED_SRC)/design.json tools/synth.tcl $(DROPPED_SDC) $(DONT_USE) $(CELL_LIB) \
	    $(MACRO_LIBS),$(SYNTH))

$(DROPPED_NETLIST): $(DROPPED_SYNTH_DIR)/inputs.sum
	rm -rf $(DROPPED_SYNTH_DIR)/stages $(DROPPED_SYNTH_DIR)/hints
	mkdir -p $(DROPPED_SYNTH_DIR)
	$(call synth_run,$(DROPPED_SYNTH_DIR),$(DROPPED_SDC),$(DONT_USE),$(DROPPED_RTL),)
	$(call synth_estimate,$(DROPPED_SYNTH_DIR))
	cat $(DROPPED_SYNTH_DIR)/summary.txt

# Release 1.4's copy, without the status mend
# The generator maps only changes of register next states, clock gate enables and ports, so it takes
# this copy, and eco/status_metal.py then adds the status mend, which changes the DE enable of a bank.
DROPPED_BASE_DIR := $(DROPPED_DIR)/base
DROPPED_BASE_SRC := $(DROPPED_BASE_DIR)/src
DROPPED_BASE_SYNTH_DIR := $(DROPPED_BASE_DIR)/synth
DROPPED_BASE_NETLIST := $(DROPPED_BASE_SYNTH_DIR)/$(TOP).v
DROPPED_BASE_SDC := $(DROPPED_BASE_SRC)/constraints/$(TOP).func.sdc
DROPPED_BASE_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(DROPPED_BASE_SRC)/design.json"))["files"]))')

$(DROPPED_BASE_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(ABORT_SOURCES) $(ABORT_PATCH) $(DROPPED_PATCH) eco/netlist_design.py)

$(DROPPED_BASE_SRC)/design.json: $(DROPPED_BASE_DIR)/stamps/src.sum
	rm -rf $(DROPPED_BASE_SRC) && mkdir -p $(DROPPED_BASE_SRC)
	cp -r rtl model tb tests constraints design.json $(DROPPED_BASE_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(DROPPED_BASE_SRC) < $(ABORT_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(DROPPED_BASE_SRC) < $(DROPPED_PATCH)
	python3 eco/netlist_design.py $@ $(DROPPED_BASE_SRC)/

$(DROPPED_BASE_SYNTH_DIR)/inputs.sum: $(DROPPED_BASE_SRC)/design.json $(DONT_USE) FORCE
	$(call stamp,$(DROPPED_BASE_DIR)/stamps/src.sum $(DROPPED_BASE_SRC)/design.json tools/synth.tcl $(DROPPED_BASE_SDC) \
	    $(DONT_USE) $(CELL_LIB) $(MACRO_LIBS),$(SYNTH))

$(DROPPED_BASE_NETLIST): $(DROPPED_BASE_SYNTH_DIR)/inputs.sum
	rm -rf $(DROPPED_BASE_SYNTH_DIR)/stages $(DROPPED_BASE_SYNTH_DIR)/hints
	mkdir -p $(DROPPED_BASE_SYNTH_DIR)
	$(call synth_run,$(DROPPED_BASE_SYNTH_DIR),$(DROPPED_BASE_SDC),$(DONT_USE),$(DROPPED_BASE_RTL),)

# Netlist patch onto the spares
# The generator compares release 1.4's synthesized netlist with release 1.3's final netlist and maps
# the changes onto its spare cells, before any layout run, and the status mend follows on two more.
METAL_PATCH_DIR := $(DROPPED_DIR)/eco
METAL_GENERATED_DIR := $(METAL_PATCH_DIR)/generated
METAL_PATCH_TCL := $(METAL_PATCH_DIR)/metal_patch.tcl
METAL_GENERATOR := eco/metal_patch.py eco/netlist_patch.py eco/netlist_read.py flow/dont_use.py eco/status_metal.py
ABORT_FINAL_NETLIST := $(ABORT_RESULTS)/6_final.v

.PHONY: metal-patch metal-groute metal-layout metal-eco

metal-patch: $(METAL_PATCH_TCL)

$(METAL_PATCH_DIR)/stamps/patch.sum: $(DROPPED_BASE_NETLIST) $(ABORT_GDS) FORCE
	$(call stamp,$(DROPPED_BASE_NETLIST) $(DROPPED_BASE_SYNTH_DIR)/registers.tsv $(ABORT_FINAL_NETLIST) $(ABORT_DEF) \
	    $(ABORT_RESULTS)/6_final.spef $(SYNTH_DIR)/registers.tsv $(ABORT_SYNTH_DIR)/registers.tsv $(METAL_GENERATOR) \
	    $(CELL_LIB) $(MACRO_LIBS),$(shell command -v yosys-abc))

$(METAL_PATCH_TCL): $(METAL_PATCH_DIR)/stamps/patch.sum
	@mkdir -p $(METAL_GENERATED_DIR)
	python3 eco/metal_patch.py --after $(DROPPED_BASE_NETLIST) --after-registers $(DROPPED_BASE_SYNTH_DIR)/registers.tsv \
	    --start $(ABORT_FINAL_NETLIST) --start-def $(ABORT_DEF) --start-spef $(ABORT_RESULTS)/6_final.spef \
	    --start-registers $(SYNTH_DIR)/registers.tsv --start-registers $(ABORT_SYNTH_DIR)/registers.tsv \
	    --liberty $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--macro-liberty $(lib)) --out $(METAL_GENERATED_DIR) \
	    | tee $(METAL_GENERATED_DIR)/metal_patch.log
	python3 eco/status_metal.py --patch $(METAL_GENERATED_DIR) --start $(ABORT_FINAL_NETLIST) --start-def $(ABORT_DEF) \
	    --start-registers $(SYNTH_DIR)/registers.tsv --start-registers $(ABORT_SYNTH_DIR)/registers.tsv \
	    --liberty $(CELL_LIB) --out $(METAL_PATCH_DIR) | tee $(METAL_PATCH_DIR)/status_metal.log

# Layout stages on release 1.3's final database
# The start is the abort ECO's final database, whose figures the first stage reads with that layout's
# extracted parasitics. Each stage writes a database, a record and a report, behind its own stamp.
METAL_LAYOUT_DIR := $(DROPPED_DIR)/layout
METAL_RESULTS := $(LAYOUT_DIR)/results/sky130hd/$(TOP)/metal
METAL_DEF := $(METAL_RESULTS)/6_final.def
METAL_GDS := $(METAL_RESULTS)/6_final.gds
METAL_LAYOUT_REPORT := $(METAL_LAYOUT_DIR)/$(TOP).metal.rpt
METAL_START_DB := $(ABORT_RESULTS)/6_final.odb
METAL_START_SPEFS := $(ABORT_AFTER_SPEFS)
METAL_SCRIPTS := eco/metal_common.tcl eco/abort_common.tcl flow/cell_padding.tcl flow/pre_global_route.tcl
METAL_SETUP_TARGET := 1.088

metal_env = ABORT_THREADS=$(NUM_CORES) ABORT_WORK=$(METAL_LAYOUT_DIR) ABORT_SRAM_DIR=$(LAYOUT_DIR)/sram \
	ABORT_SDC=$(DROPPED_SDC) FLOW_SCAN_FREE=1 ABORT_START_RECORD=$(METAL_LAYOUT_DIR)/start.tcl \
	ABORT_CELLS=$(METAL_LAYOUT_DIR)/start_cells.txt ABORT_FILLERS=$(METAL_LAYOUT_DIR)/start_fillers.txt
metal_start_spefs = ABORT_SPEF_MAX=$(ABORT_LAYOUT_DIR)/after_max.spef ABORT_SPEF_MIN=$(ABORT_LAYOUT_DIR)/after_min.spef \
	ABORT_SPEF_NOM=$(ABORT_LAYOUT_DIR)/after_nom.spef
metal_stage = $(call router_script,$(1)) > $(METAL_LAYOUT_DIR)/logs/$(2).log 2>&1 \
	|| { grep -e ERROR -e Error $(METAL_LAYOUT_DIR)/logs/$(2).log | tail -5; tail -5 $(METAL_LAYOUT_DIR)/logs/$(2).log; exit 1; }

metal-groute: $(METAL_LAYOUT_DIR)/1_connect.odb
metal-layout: $(METAL_GDS)

# Start figures and clock leaves, by the abort ECO's own start script
$(METAL_LAYOUT_DIR)/stamps/start.sum: $(ABORT_GDS) $(METAL_START_SPEFS) $(DROPPED_SRC)/design.json FORCE
	$(call stamp,$(METAL_START_DB) $(METAL_START_SPEFS) $(DROPPED_SDC) $(ABORT_LIBS) $(METAL_SCRIPTS) \
	    eco/abort_start.tcl,$(ABORT_SETTINGS))

$(METAL_LAYOUT_DIR)/start.tcl $(METAL_LAYOUT_DIR)/start_cells.txt $(METAL_LAYOUT_DIR)/start_fillers.txt &: \
    $(METAL_LAYOUT_DIR)/stamps/start.sum
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	ABORT_START=$(METAL_START_DB) $(metal_env) $(metal_start_spefs) ABORT_RECORD=$(METAL_LAYOUT_DIR)/start.tcl \
	    ABORT_REPORT=$(METAL_LAYOUT_DIR)/start.rpt $(call metal_stage,eco/abort_start.tcl,start)
	cat $(METAL_LAYOUT_DIR)/start.rpt

# Connections, clock sinks and scan, timed on global routes
$(METAL_LAYOUT_DIR)/stamps/connect.sum: $(METAL_LAYOUT_DIR)/start.tcl $(METAL_PATCH_TCL) FORCE
	$(call stamp,$(METAL_START_DB) $(METAL_START_SPEFS) $(METAL_LAYOUT_DIR)/start.tcl $(METAL_PATCH_TCL) $(DROPPED_SDC) \
	    $(ABORT_LIBS) $(METAL_SCRIPTS) eco/metal_connect.tcl $(FLOW_HOME)/platforms/sky130hd/setRC.tcl,$(ABORT_SETTINGS))

$(METAL_LAYOUT_DIR)/1_connect.odb $(METAL_LAYOUT_DIR)/connect.tcl &: $(METAL_LAYOUT_DIR)/stamps/connect.sum
	ABORT_START=$(METAL_START_DB) METAL_PATCH=$(METAL_PATCH_TCL) $(metal_env) $(metal_start_spefs) \
	    ABORT_OUTPUT=$(METAL_LAYOUT_DIR)/1_connect.odb ABORT_RECORD=$(METAL_LAYOUT_DIR)/connect.tcl \
	    ABORT_REPORT=$(METAL_LAYOUT_DIR)/connect.rpt $(call metal_stage,eco/metal_connect.tcl,connect)
	cat $(METAL_LAYOUT_DIR)/connect.rpt

# Detailed routing
$(METAL_LAYOUT_DIR)/stamps/route.sum: $(METAL_LAYOUT_DIR)/1_connect.odb FORCE
	$(call stamp,$(METAL_LAYOUT_DIR)/1_connect.odb $(METAL_LAYOUT_DIR)/connect.tcl $(METAL_LAYOUT_DIR)/start_cells.txt \
	    $(METAL_LAYOUT_DIR)/start_fillers.txt $(METAL_SCRIPTS) eco/metal_route.tcl,$(ABORT_SETTINGS))

$(METAL_LAYOUT_DIR)/2_route.odb $(METAL_LAYOUT_DIR)/route.tcl &: $(METAL_LAYOUT_DIR)/stamps/route.sum
	ABORT_DB=$(METAL_LAYOUT_DIR)/1_connect.odb METAL_CONNECT_RECORD=$(METAL_LAYOUT_DIR)/connect.tcl $(metal_env) \
	    ABORT_DRC=$(METAL_LAYOUT_DIR)/route_drc.rpt ABORT_OUTPUT=$(METAL_LAYOUT_DIR)/2_route.odb \
	    ABORT_RECORD=$(METAL_LAYOUT_DIR)/route.tcl ABORT_REPORT=$(METAL_LAYOUT_DIR)/route.rpt \
	    $(call metal_stage,eco/metal_route.tcl,route)
	cat $(METAL_LAYOUT_DIR)/route.rpt

# Metal fill, final database and GDS, by the flow's own steps
$(METAL_LAYOUT_DIR)/stamps/finish.sum: $(METAL_LAYOUT_DIR)/2_route.odb FORCE
	$(call stamp,$(METAL_LAYOUT_DIR)/2_route.odb $(ABORT_RESULTS)/5_route.sdc $(FLOW_FILES) flow/gds_pins.py,$(FLOW_SETTINGS) $(OPENROAD))

$(METAL_GDS): $(METAL_LAYOUT_DIR)/stamps/finish.sum
	@mkdir -p $(METAL_RESULTS)
	cp $(METAL_LAYOUT_DIR)/2_route.odb $(METAL_RESULTS)/5_route.odb
	cp $(ABORT_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(FLOW_MAKE) $$($(FLOW_MAKE) -s print-KLAYOUT_TECH_FILE | sed 's/^[A-Z_]*: //')
	$(FLOW_MAKE) FLOW_VARIANT=metal do-finish do-gds
	python3 flow/gds_pins.py $(METAL_GDS)

$(METAL_DEF): $(METAL_GDS)

METAL_AFTER_SPEFS := $(foreach rc,max min nom,$(METAL_LAYOUT_DIR)/after_$(rc).spef)

$(METAL_LAYOUT_DIR)/stamps/after.sum: $(METAL_GDS) FORCE
	$(call stamp,$(METAL_DEF) $(ECO_EXTRACT_FILES) \
	    $(foreach rc,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre),$(OPENROAD))

$(METAL_AFTER_SPEFS) &: $(METAL_LAYOUT_DIR)/stamps/after.sum
	for rc in max min nom; do \
	    EXTRACT_DB=$(METAL_DEF) EXTRACT_RC=$$rc EXTRACT_SPEF=$(METAL_LAYOUT_DIR)/after_$$rc.spef EXTRACT_THREADS=$(NUM_CORES) \
	    $(OPENROAD) -exit -no_init flow/extract.tcl > $(METAL_LAYOUT_DIR)/logs/after_$$rc.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/logs/after_$$rc.log; exit 1; }; done

# Record
# The changes and the figures against the start, met5 and the GDS layers against the start's, then the
# own clock check on the extracted result and the scan flush of its chains.
METAL_GDS_ALLOWED := 67/44 68/* 69/* 70/* 71/20 71/16 71/5 71/28

$(METAL_LAYOUT_DIR)/stamps/record.sum: $(METAL_GDS) $(METAL_AFTER_SPEFS) FORCE
	$(call stamp,$(ABORT_DEF) $(ABORT_GDS) $(METAL_DEF) $(METAL_GDS) $(METAL_RESULTS)/6_final.odb $(METAL_AFTER_SPEFS) \
	    $(METAL_LAYOUT_DIR)/start.tcl $(METAL_LAYOUT_DIR)/connect.tcl $(METAL_LAYOUT_DIR)/route.tcl \
	    $(METAL_LAYOUT_DIR)/start_cells.txt $(METAL_LAYOUT_DIR)/start_fillers.txt $(DROPPED_SDC) $(ABORT_LIBS) $(METAL_SCRIPTS) \
	    eco/metal_record.tcl eco/gds_layers.py scripts/check_clock.tcl scripts/check_clock.py scripts/scan_chains.py \
	    scripts/scan_flush_tb.sv signoff/$(TOP)_metal.toml $(METAL_PATCH_DIR)/metal_patch.json $(FUNC_SDC),$(ABORT_SETTINGS) \
	    $(METAL_SETUP_TARGET) $(METAL_GDS_ALLOWED))

$(METAL_LAYOUT_REPORT): $(METAL_LAYOUT_DIR)/stamps/record.sum
	python3 -c 'import json, re, sys; flops = sorted(json.load(open(sys.argv[1]))["new_registers"].values()); \
	    listed = sorted(re.findall(r"\"(spare_\w+)\"", re.search(r"^except = \[(.*)\]", open(sys.argv[2]).read(), re.M).group(1))); \
	    sys.exit(0 if flops == listed else "the [frozen] exceptions %s are not the patch spare flops %s" % (listed, flops))' \
	    $(METAL_PATCH_DIR)/metal_patch.json signoff/$(TOP)_metal.toml
	ABORT_FINAL=$(METAL_RESULTS)/6_final.odb METAL_CONNECT_RECORD=$(METAL_LAYOUT_DIR)/connect.tcl \
	    METAL_ROUTE_RECORD=$(METAL_LAYOUT_DIR)/route.tcl $(metal_env) \
	    ABORT_SPEF_MAX=$(METAL_LAYOUT_DIR)/after_max.spef ABORT_SPEF_MIN=$(METAL_LAYOUT_DIR)/after_min.spef \
	    ABORT_SPEF_NOM=$(METAL_LAYOUT_DIR)/after_nom.spef METAL_SETUP_TARGET=$(METAL_SETUP_TARGET) \
	    ABORT_REPORT=$(METAL_LAYOUT_DIR)/record.txt \
	    $(call metal_stage,eco/metal_record.tcl,record) || { cat $(METAL_LAYOUT_DIR)/record.txt; exit 1; }
	start=$$(grep -E 'met5|M5' $(ABORT_DEF) | md5sum) && final=$$(grep -E 'met5|M5' $(METAL_DEF) | md5sum) \
	    && [ "$$start" = "$$final" ] || { echo "met5 of $(METAL_DEF) differs from the start's"; exit 1; }
	python3 eco/gds_layers.py $(ABORT_GDS) $(METAL_GDS) $(TOP) $(foreach layer,$(METAL_GDS_ALLOWED),--allow '$(layer)') \
	    --report $(METAL_LAYOUT_DIR)/gds_layers.txt > $(METAL_LAYOUT_DIR)/logs/gds_layers.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/logs/gds_layers.log; exit 1; }
	$(MAKE) --no-print-directory own-check-clock CHECK_DIR=$(METAL_LAYOUT_DIR)/checks CHECK_DEF=$(METAL_DEF) \
	    CHECK_SPEF_MAX=$(METAL_LAYOUT_DIR)/after_max.spef CHECK_SPEF_MIN=$(METAL_LAYOUT_DIR)/after_min.spef \
	    > $(METAL_LAYOUT_DIR)/logs/clock_check.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/logs/clock_check.log; exit 1; }
	$(MAKE) --no-print-directory own-check-scan_flush CHECK_DIR=$(METAL_LAYOUT_DIR)/checks \
	    CHECK_NETLIST=$(METAL_RESULTS)/6_final.v > $(METAL_LAYOUT_DIR)/logs/scan_flush.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/logs/scan_flush.log; exit 1; }
	{ cat $(METAL_LAYOUT_DIR)/record.txt; echo; echo "met5: shapes, vias and fill as in the start"; \
	    echo; echo "GDS layers against the start:"; cat $(METAL_LAYOUT_DIR)/gds_layers.txt; \
	    echo; echo "Own clock check on the extracted result:"; \
	    cat $(METAL_LAYOUT_DIR)/logs/clock_check.log; echo; echo "Scan flush of the chains:"; \
	    grep -e '^chain' -e '^SCAN' -e 'scan flops' $(METAL_LAYOUT_DIR)/logs/scan_flush.log; } > $@
	cat $@

metal-eco: $(METAL_LAYOUT_REPORT)

# Proof of the final netlist
# As for the abort ECO: the metal ECO's final netlist must equal the copy's RTL in the synthesis tool's
# equivalence run, with the copy's hints, once eq_netlist.py has taken the layout's clock tree out.
METAL_EQ_DIR := $(DROPPED_DIR)/eq_final
METAL_EQ_REAL = $(shell readlink -f $(dir $(METAL_EQ_DIR)))/$(notdir $(METAL_EQ_DIR))/run
METAL_EQ_NETLIST := $(METAL_EQ_DIR)/no_clock_tree.v
METAL_EQ_INPUT ?= $(METAL_RESULTS)/6_final.v

.PHONY: metal-final-eq
metal-final-eq: $(METAL_EQ_DIR)/pass

$(METAL_EQ_DIR)/inputs.sum: $(METAL_EQ_INPUT) $(DROPPED_NETLIST) FORCE
	$(call stamp,$(DROPPED_DIR)/stamps/src.sum $(METAL_EQ_INPUT) $(DROPPED_NETLIST) eco/eq_netlist.py eco/eq_netlist_test.py \
	    flow/dont_use.py tools/eq_abort_job.yaml flow/drop_ports.py $(CELL_LIB) $(MACRO_LIBS),$(SYNTH) $(EQUIV))

$(METAL_EQ_DIR)/pass: $(METAL_EQ_DIR)/inputs.sum
	rm -f $@
	python3 eco/eq_netlist_test.py $(CELL_LIB) > $(METAL_EQ_DIR)/cases.log 2>&1 || { cat $(METAL_EQ_DIR)/cases.log; exit 1; }
	python3 eco/eq_netlist.py $(METAL_EQ_INPUT) $(METAL_EQ_NETLIST) --liberty $(CELL_LIB) \
	    --synthesized $(DROPPED_NETLIST) --clock core_clk --clock host_clk --held scan_en=0 --held test_mode=0 \
	    --report $(METAL_EQ_DIR)/no_clock_tree.txt > /dev/null
	grep -v ' back from ' $(METAL_EQ_DIR)/no_clock_tree.txt
	rm -rf $(METAL_EQ_REAL) && mkdir -p $(METAL_EQ_REAL)/in
	$(call eq_reference,$(METAL_EQ_REAL)/in/ref.v,$(DROPPED_RTL),$(CELL_LIB) $(MACRO_LIBS),scan_out)
	python3 flow/drop_ports.py $(METAL_EQ_NETLIST) $(METAL_EQ_REAL)/in/net.v scan_out
	cp -r $(DROPPED_SYNTH_DIR)/hints $(METAL_EQ_REAL)/in/hints
	$(call eq_job,tools/eq_abort_job.yaml,$(METAL_EQ_REAL)/job.yaml,$(CELL_LIB) $(MACRO_LIBS),$(METAL_EQ_REAL)/in/ref.v.findings)
	$(call eq_run,$(METAL_EQ_REAL))
	touch $@

# The own sign-off scripts on the metal ECO layout, the copy and its synthesized netlist
.PHONY: own-check-metal_netlists own-check-metal_equivalence own-check-metal_layers

own-check-metal_netlists:
	@$(MAKE) --no-print-directory own-check-abort_netlists ABORT_NETLISTS_SRC=$(DROPPED_SRC) \
	    ABORT_NETLISTS_CONFIG=signoff/$(TOP)_metal.toml

own-check-metal_equivalence:
	@$(MAKE) --no-print-directory metal-final-eq METAL_EQ_INPUT=$(CHECK_NETLIST)

own-check-metal_layers:
	@mkdir -p $(CHECK_DIR)
	python3 eco/gds_layers.py $(ABORT_GDS) $(METAL_GDS) $(TOP) $(foreach layer,$(METAL_GDS_ALLOWED),--allow '$(layer)') \
	    --report $(CHECK_DIR)/gds_layers.txt

METAL_CHECKS = CHECK_DIR=build/checks_metal CHECK_DEF=$(METAL_DEF) CHECK_NETLIST=$(METAL_RESULTS)/6_final.v \
	CHECK_SYNTH_NETLIST=$(DROPPED_NETLIST) CHECK_SPEF_MAX=$(METAL_LAYOUT_DIR)/after_max.spef \
	CHECK_SPEF_MIN=$(METAL_LAYOUT_DIR)/after_min.spef CHECK_SDC=$(DROPPED_SDC) \
	CHECK_RTL="$(DROPPED_RTL)" CHECK_SRAM_MODELS="$(wildcard $(DROPPED_SRC)/model/sram/*.v)" \
	OWN_CHECKS="utilization outline layers pin_order approved_cells hold_buffer_area scan_flush reset_unknowns clock \
	metal_netlists metal_equivalence metal_layers"

# Picture of the metal-only ECO
METAL_PICTURE := $(METAL_LAYOUT_DIR)/metal_eco.png

.PHONY: metal-picture

metal-picture: $(METAL_PICTURE)

$(METAL_PICTURE): $(METAL_DEF) $(METAL_LAYOUT_DIR)/connect.tcl $(METAL_LAYOUT_DIR)/route.tcl eco/metal_picture.tcl
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_DEF) PICTURE=$@ METAL_CONNECT_RECORD=$(METAL_LAYOUT_DIR)/connect.tcl \
	    METAL_ROUTE_RECORD=$(METAL_LAYOUT_DIR)/route.tcl \
	    $(OPENROAD) -exit -no_init eco/metal_picture.tcl > $(METAL_LAYOUT_DIR)/logs/metal_picture.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/logs/metal_picture.log; exit 1; }
	grep '^area' $(METAL_LAYOUT_DIR)/logs/metal_picture.log

.PHONY: own-checks-metal
own-checks-metal:
	@$(MAKE) --no-print-directory own-checks $(METAL_CHECKS)

# Unit benches of the copy
# The unit benches' makefiles take the tool commands from beside the sources, so the copy's folder gets
# the project's two command files before they run.
.PHONY: dropped-unit
dropped-unit: $(DROPPED_SRC)/design.json
	mkdir -p $(DROPPED_SRC)/tools && cp tools/tools.mk tools/commands.mk $(DROPPED_SRC)/tools/
	$(MAKE) --no-print-directory -C $(DROPPED_SRC) -f tb/unit/fft.mk unit-fft
	$(MAKE) --no-print-directory -C $(DROPPED_SRC) -f tb/unit/ctrl.mk unit-ctrl
	$(MAKE) --no-print-directory -C $(DROPPED_SRC) -f tb/unit/accum.mk unit-accum

# Register file bench on revision 3 without the status mend
# The copy takes the bench's patch but not the RTL's, and passes only if the bench's sweep of a core
# reset across a pending status capture fails there.
STATUS_UNMENDED_DIR := build/status_unmended

.PHONY: status-unmended
status-unmended:
	rm -rf $(STATUS_UNMENDED_DIR) && mkdir -p $(STATUS_UNMENDED_DIR)/src
	cp -r rtl model tb design.json $(STATUS_UNMENDED_DIR)/src/
	for patch in $(ABORT_PATCH) $(DROPPED_PATCH) $(STATUS_TEST_PATCH); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(STATUS_UNMENDED_DIR)/src < $$patch > /dev/null || exit 1; \
	done
	cd $(STATUS_UNMENDED_DIR)/src && if $(call sim_run,tb/unit/valga_regs.f,valga_regs_tb,,../regs.log); then \
	    echo "FAIL the register file bench passes on the unmended RTL"; exit 1; fi
	grep -q "^core reset swept over a pending status capture: [1-9][0-9]* errors$$" $(STATUS_UNMENDED_DIR)/regs.log \
	    || { echo "FAIL the sweep across a pending status capture did not fail"; tail -20 $(STATUS_UNMENDED_DIR)/regs.log; exit 1; }
	grep -m 1 "held status changed" $(STATUS_UNMENDED_DIR)/regs.log
	grep "^core reset swept over a pending status capture" $(STATUS_UNMENDED_DIR)/regs.log
