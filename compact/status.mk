# Release 3.2: the status mend as a metal-only change on release 3.1's layout
# A new layout of the mended derivative missed its power goal and the fast corner's skew share
# (compact-04), so the mend goes onto release 3.1's spares instead. build/compact_base is the copy of release 3.1, without the status
# patches, and builds that layout. build/compact is the mended copy that sign-off reads: it is only
# synthesized, and the final results under its ECO variant are the metal-only change of release
# 3.1's final layout, made by the stages of the metal ECO (eco/metal.mk) on the derivative's files.

COMPACT_BASE_DIR := build/compact_base
COMPACT_BASE_SRC := $(COMPACT_BASE_DIR)/src
COMPACT_BASE_WORK := $(COMPACT_BASE_DIR)/work
COMPACT_BASE_RESULTS := $(COMPACT_BASE_WORK)/flow/results/sky130hd/$(TOP)/eco
COMPACT_BASE_SYNTH := $(COMPACT_BASE_WORK)/synth
COMPACT_BASE_ECO := $(COMPACT_BASE_WORK)/flow/eco
COMPACT_BASE_SRAM := $(COMPACT_BASE_WORK)/flow/sram
COMPACT_SDC := $(COMPACT_SRC)/constraints/$(TOP).func.sdc
COMPACT_SYNTH := $(COMPACT_WORK)/synth
COMPACT_ECO_RESULTS := $(COMPACT_RESULTS)/eco
COMPACT_ECO_DIR := $(COMPACT_WORK)/flow/eco
COMPACT_METAL_DIR := $(COMPACT_DIR)/metal
COMPACT_METAL_PATCH := $(COMPACT_METAL_DIR)/patch
COMPACT_METAL_SCRIPTS := eco/metal_common.tcl eco/abort_common.tcl flow/cell_padding.tcl flow/pre_global_route.tcl
COMPACT_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach macro,$(MACROS),$(COMPACT_BASE_SRAM)/$(macro)_TT_1p8V_25C.lib)
COMPACT_SETUP_TARGET := 0.0
COMPACT_METAL_LAYOUT = PICTURE_DEF=$(abspath $(COMPACT_ECO_RESULTS))/6_final.def PICTURE_GDS=$(abspath $(COMPACT_ECO_RESULTS))/6_final.gds \
	VIEW_DEF=$(abspath $(COMPACT_ECO_RESULTS))/6_final.def VIEW_GDS=$(abspath $(COMPACT_ECO_RESULTS))/6_final.gds \
	VIEW_RECORD=$(abspath $(COMPACT_METAL_DIR))/record.txt

.PHONY: compact-base-src compact-base-layout compact-release-synth compact-metal-patch compact-metal-layout compact-metal-eco

# Release 3.1's copy and layout, and the mended copy's synthesis
compact-base-src:
	$(MAKE) --no-print-directory compact-src COMPACT_DIR=$(COMPACT_BASE_DIR) COMPACT_STATUS_PATCHES=

compact-base-layout: compact-base-src
	$(MAKE) --no-print-directory -C $(COMPACT_BASE_SRC) eco build/flow/results/sky130hd/$(TOP)/base/2_floorplan.odb.def \
	    NUM_CORES=$(NUM_CORES)

compact-release-synth: $(COMPACT_DIR)/design.json
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) synth NUM_CORES=$(NUM_CORES)

# Patch onto the spares
# Release 3.1 is revision 3 already, so the status mend is the whole patch and takes two spares.
compact_metal_env = ABORT_THREADS=$(NUM_CORES) ABORT_WORK=$(COMPACT_METAL_DIR) ABORT_SRAM_DIR=$(COMPACT_BASE_SRAM) \
	ABORT_SDC=$(COMPACT_SDC) FLOW_SCAN_FREE=1 ABORT_START_RECORD=$(COMPACT_METAL_DIR)/start.tcl \
	ABORT_CELLS=$(COMPACT_METAL_DIR)/start_cells.txt ABORT_FILLERS=$(COMPACT_METAL_DIR)/start_fillers.txt
compact_metal_spefs = ABORT_SPEF_MAX=$(COMPACT_BASE_ECO)/after_max.spef ABORT_SPEF_MIN=$(COMPACT_BASE_ECO)/after_min.spef \
	ABORT_SPEF_NOM=$(COMPACT_METAL_DIR)/start_nom.spef
compact_metal_stage = $(call router_script,$(1)) > $(COMPACT_METAL_DIR)/logs/$(2).log 2>&1 \
	|| { grep -e ERROR -e Error $(COMPACT_METAL_DIR)/logs/$(2).log | tail -5; tail -5 $(COMPACT_METAL_DIR)/logs/$(2).log; exit 1; }
COMPACT_BASE_FINAL := $(addprefix $(COMPACT_BASE_RESULTS)/6_final.,v def odb gds) $(COMPACT_BASE_RESULTS)/5_route.sdc \
	$(COMPACT_BASE_ECO)/after_max.spef $(COMPACT_BASE_ECO)/after_min.spef

compact-metal-patch: $(COMPACT_METAL_PATCH)/metal_patch.tcl

$(COMPACT_METAL_DIR)/stamps/patch.sum: FORCE | compact-base-layout
	$(call stamp,$(COMPACT_BASE_SYNTH)/registers.tsv $(COMPACT_BASE_FINAL) eco/status_metal.py eco/metal_patch.py $(CELL_LIB))

$(COMPACT_METAL_PATCH)/metal_patch.tcl: $(COMPACT_METAL_DIR)/stamps/patch.sum
	python3 eco/status_metal.py --start $(COMPACT_BASE_RESULTS)/6_final.v --start-def $(COMPACT_BASE_RESULTS)/6_final.def \
	    --start-registers $(COMPACT_BASE_SYNTH)/registers.tsv --liberty $(CELL_LIB) --out $(COMPACT_METAL_PATCH) \
	    | tee $(COMPACT_METAL_DIR)/status_metal.log

# Stages on release 3.1's final database: start figures, connections, detailed routing
compact-metal-layout: $(COMPACT_METAL_DIR)/2_route.odb

$(COMPACT_METAL_DIR)/stamps/layout.sum: $(COMPACT_METAL_PATCH)/metal_patch.tcl $(COMPACT_DIR)/design.json FORCE | sram-views
	$(call stamp,$(COMPACT_BASE_FINAL) $(COMPACT_METAL_PATCH)/metal_patch.tcl $(COMPACT_SDC) $(COMPACT_LIBS) $(COMPACT_METAL_SCRIPTS) \
	    eco/abort_start.tcl eco/metal_connect.tcl eco/metal_route.tcl $(ECO_EXTRACT_FILES) \
	    $(FLOW_HOME)/platforms/sky130hd/setRC.tcl,$(ABORT_SETTINGS))

$(COMPACT_METAL_DIR)/2_route.odb: $(COMPACT_METAL_DIR)/stamps/layout.sum
	@mkdir -p $(COMPACT_METAL_DIR)/logs
	EXTRACT_DB=$(COMPACT_BASE_RESULTS)/6_final.def EXTRACT_RC=nom EXTRACT_SPEF=$(COMPACT_METAL_DIR)/start_nom.spef \
	    EXTRACT_THREADS=$(NUM_CORES) $(OPENROAD) -exit -no_init flow/extract.tcl > $(COMPACT_METAL_DIR)/logs/start_nom.log 2>&1 \
	    || { tail -20 $(COMPACT_METAL_DIR)/logs/start_nom.log; exit 1; }
	ABORT_START=$(COMPACT_BASE_RESULTS)/6_final.odb $(compact_metal_env) $(compact_metal_spefs) \
	    ABORT_RECORD=$(COMPACT_METAL_DIR)/start.tcl ABORT_REPORT=$(COMPACT_METAL_DIR)/start.rpt \
	    $(call compact_metal_stage,eco/abort_start.tcl,start)
	ABORT_START=$(COMPACT_BASE_RESULTS)/6_final.odb METAL_PATCH=$(COMPACT_METAL_PATCH)/metal_patch.tcl $(compact_metal_env) \
	    $(compact_metal_spefs) ABORT_OUTPUT=$(COMPACT_METAL_DIR)/1_connect.odb ABORT_RECORD=$(COMPACT_METAL_DIR)/connect.tcl \
	    ABORT_REPORT=$(COMPACT_METAL_DIR)/connect.rpt $(call compact_metal_stage,eco/metal_connect.tcl,connect)
	ABORT_DB=$(COMPACT_METAL_DIR)/1_connect.odb METAL_CONNECT_RECORD=$(COMPACT_METAL_DIR)/connect.tcl $(compact_metal_env) \
	    ABORT_DRC=$(COMPACT_METAL_DIR)/route_drc.rpt ABORT_OUTPUT=$@ \
	    ABORT_RECORD=$(COMPACT_METAL_DIR)/route.tcl ABORT_REPORT=$(COMPACT_METAL_DIR)/route.rpt \
	    $(call compact_metal_stage,eco/metal_route.tcl,route)
	cat $(COMPACT_METAL_DIR)/connect.rpt $(COMPACT_METAL_DIR)/route.rpt

# Fill, final database and GDS by the mended copy's flow as its ECO variant
$(COMPACT_METAL_DIR)/stamps/finish.sum: $(COMPACT_METAL_DIR)/2_route.odb FORCE
	$(call stamp,$(COMPACT_METAL_DIR)/2_route.odb $(COMPACT_BASE_RESULTS)/5_route.sdc $(COMPACT_FILES) flow/gds_pins.py,$(FLOW_SETTINGS))

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_METAL_DIR)/stamps/finish.sum | compact-release-synth
	@mkdir -p $(COMPACT_ECO_RESULTS)
	cp $(COMPACT_METAL_DIR)/2_route.odb $(COMPACT_ECO_RESULTS)/5_route.odb
	cp $(COMPACT_BASE_RESULTS)/5_route.sdc $(COMPACT_ECO_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) variant-finish FINISH_VARIANT=eco NUM_CORES=$(NUM_CORES)

# Extraction of the final layout for the copy's own checks, and the record against release 3.1
compact-metal-eco: $(COMPACT_METAL_DIR)/record.txt

$(COMPACT_METAL_DIR)/stamps/record.sum: $(COMPACT_ECO_RESULTS)/6_final.gds FORCE
	$(call stamp,$(COMPACT_BASE_FINAL) $(addprefix $(COMPACT_ECO_RESULTS)/6_final.,def odb gds) $(COMPACT_METAL_DIR)/start.tcl \
	    $(COMPACT_METAL_DIR)/connect.tcl $(COMPACT_METAL_DIR)/route.tcl $(COMPACT_SDC) $(COMPACT_LIBS) $(COMPACT_METAL_SCRIPTS) \
	    eco/metal_record.tcl eco/gds_layers.py $(ECO_EXTRACT_FILES),$(ABORT_SETTINGS) $(COMPACT_SETUP_TARGET) $(METAL_GDS_ALLOWED))

$(COMPACT_METAL_DIR)/record.txt: $(COMPACT_METAL_DIR)/stamps/record.sum
	@mkdir -p $(COMPACT_ECO_DIR)/logs
	for rc in max min nom; do \
	    EXTRACT_DB=$(COMPACT_ECO_RESULTS)/6_final.def EXTRACT_RC=$$rc EXTRACT_SPEF=$(COMPACT_ECO_DIR)/after_$$rc.spef \
	    EXTRACT_THREADS=$(NUM_CORES) $(OPENROAD) -exit -no_init flow/extract.tcl > $(COMPACT_ECO_DIR)/logs/after_$$rc.log 2>&1 \
	    || { tail -20 $(COMPACT_ECO_DIR)/logs/after_$$rc.log; exit 1; }; done
	ABORT_FINAL=$(COMPACT_ECO_RESULTS)/6_final.odb METAL_CONNECT_RECORD=$(COMPACT_METAL_DIR)/connect.tcl \
	    METAL_ROUTE_RECORD=$(COMPACT_METAL_DIR)/route.tcl $(compact_metal_env) \
	    ABORT_SPEF_MAX=$(COMPACT_ECO_DIR)/after_max.spef ABORT_SPEF_MIN=$(COMPACT_ECO_DIR)/after_min.spef \
	    ABORT_SPEF_NOM=$(COMPACT_ECO_DIR)/after_nom.spef METAL_SETUP_TARGET=$(COMPACT_SETUP_TARGET) METAL_CLOCK_SLEW=start \
	    ABORT_REPORT=$(COMPACT_METAL_DIR)/record.new \
	    $(call compact_metal_stage,eco/metal_record.tcl,record) || { cat $(COMPACT_METAL_DIR)/record.new; exit 1; }
	start=$$(grep -E 'met5|M5' $(COMPACT_BASE_RESULTS)/6_final.def | md5sum) \
	    && final=$$(grep -E 'met5|M5' $(COMPACT_ECO_RESULTS)/6_final.def | md5sum) \
	    && [ "$$start" = "$$final" ] || { echo "met5 of the derivative's final DEF differs from release 3.1's"; exit 1; }
	python3 eco/gds_layers.py $(COMPACT_BASE_RESULTS)/6_final.gds $(COMPACT_ECO_RESULTS)/6_final.gds $(TOP) \
	    $(foreach layer,$(METAL_GDS_ALLOWED),--allow '$(layer)') --report $(COMPACT_METAL_DIR)/gds_layers.txt \
	    > $(COMPACT_METAL_DIR)/logs/gds_layers.log 2>&1 || { tail -20 $(COMPACT_METAL_DIR)/logs/gds_layers.log; exit 1; }
	{ cat $(COMPACT_METAL_DIR)/record.new; echo; echo "met5: shapes, vias and fill as in release 3.1"; echo; \
	    echo "GDS layers against release 3.1:"; cat $(COMPACT_METAL_DIR)/gds_layers.txt; } > $@
	cat $@
