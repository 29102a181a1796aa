# Release 2.1: the status mend as a metal-only change on release 2.0's layout
# A new layout of the mended grade missed its insertion and skew goals (fast-04), so the mend goes
# onto release 2.0's spares instead. build/fast_base is the copy of release 2.0, without the status
# patches, and builds that layout. build/fast is the mended copy that sign-off reads: it is only
# synthesized, and the final results under its ECO variant are the metal-only change of release
# 2.0's final layout, made by the stages of the metal ECO (eco/metal.mk) on the grade's files.

FAST_BASE_DIR := build/fast_base
FAST_BASE_SRC := $(FAST_BASE_DIR)/src
FAST_BASE_WORK := $(FAST_BASE_DIR)/work
FAST_BASE_RESULTS := $(FAST_BASE_WORK)/flow/results/sky130hd/$(TOP)/eco
FAST_BASE_SYNTH := $(FAST_BASE_WORK)/synth
FAST_BASE_ECO := $(FAST_BASE_WORK)/flow/eco
FAST_BASE_SRAM := $(FAST_BASE_WORK)/flow/sram
FAST_SDC := $(FAST_SRC)/constraints/$(TOP).func.sdc
FAST_SYNTH := $(FAST_WORK)/synth
FAST_ECO_RESULTS := $(FAST_RESULTS)/eco
FAST_ECO_DIR := $(FAST_WORK)/flow/eco
FAST_METAL_DIR := $(FAST_DIR)/metal
FAST_METAL_PATCH := $(FAST_METAL_DIR)/patch
FAST_METAL_SCRIPTS := eco/metal_common.tcl eco/abort_common.tcl flow/cell_padding.tcl flow/pre_global_route.tcl
FAST_LIBS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach macro,$(MACROS),$(FAST_BASE_SRAM)/$(macro)_TT_1p8V_25C.lib)
FAST_SETUP_TARGET := 0.0
FAST_METAL_LAYOUT = PICTURE_DEF=$(abspath $(FAST_ECO_RESULTS))/6_final.def PICTURE_GDS=$(abspath $(FAST_ECO_RESULTS))/6_final.gds \
	VIEW_DEF=$(abspath $(FAST_ECO_RESULTS))/6_final.def VIEW_GDS=$(abspath $(FAST_ECO_RESULTS))/6_final.gds \
	VIEW_RECORD=$(abspath $(FAST_METAL_DIR))/record.txt

.PHONY: fast-base-src fast-base-layout fast-release-synth fast-metal-patch fast-metal-layout fast-metal-eco

# Release 2.0's copy and layout, and the mended copy's synthesis
fast-base-src:
	$(MAKE) --no-print-directory fast-src FAST_DIR=$(FAST_BASE_DIR) FAST_STATUS_PATCHES=

fast-base-layout: fast-base-src
	$(MAKE) --no-print-directory -C $(FAST_BASE_SRC) eco build/flow/results/sky130hd/$(TOP)/base/2_floorplan.odb.def \
	    NUM_CORES=$(NUM_CORES)

fast-release-synth: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FAST_SRC) synth NUM_CORES=$(NUM_CORES)

# Patch onto the spares
# Release 2.0 is revision 3 already, so the status mend is the whole patch and takes two spares.
fast_metal_env = ABORT_THREADS=$(NUM_CORES) ABORT_WORK=$(FAST_METAL_DIR) ABORT_SRAM_DIR=$(FAST_BASE_SRAM) \
	ABORT_SDC=$(FAST_SDC) FLOW_SCAN_FREE=1 ABORT_START_RECORD=$(FAST_METAL_DIR)/start.tcl \
	ABORT_CELLS=$(FAST_METAL_DIR)/start_cells.txt ABORT_FILLERS=$(FAST_METAL_DIR)/start_fillers.txt
fast_metal_spefs = ABORT_SPEF_MAX=$(FAST_BASE_ECO)/after_max.spef ABORT_SPEF_MIN=$(FAST_BASE_ECO)/after_min.spef \
	ABORT_SPEF_NOM=$(FAST_METAL_DIR)/start_nom.spef
fast_metal_stage = $(call router_script,$(1)) > $(FAST_METAL_DIR)/logs/$(2).log 2>&1 \
	|| { grep -e ERROR -e Error $(FAST_METAL_DIR)/logs/$(2).log | tail -5; tail -5 $(FAST_METAL_DIR)/logs/$(2).log; exit 1; }
FAST_BASE_FINAL := $(addprefix $(FAST_BASE_RESULTS)/6_final.,v def odb gds) $(FAST_BASE_RESULTS)/5_route.sdc \
	$(FAST_BASE_ECO)/after_max.spef $(FAST_BASE_ECO)/after_min.spef

fast-metal-patch: $(FAST_METAL_PATCH)/metal_patch.tcl

$(FAST_METAL_DIR)/stamps/patch.sum: FORCE | fast-base-layout
	$(call stamp,$(FAST_BASE_SYNTH)/registers.tsv $(FAST_BASE_FINAL) eco/status_metal.py eco/metal_patch.py $(CELL_LIB))

$(FAST_METAL_PATCH)/metal_patch.tcl: $(FAST_METAL_DIR)/stamps/patch.sum
	python3 eco/status_metal.py --start $(FAST_BASE_RESULTS)/6_final.v --start-def $(FAST_BASE_RESULTS)/6_final.def \
	    --start-registers $(FAST_BASE_SYNTH)/registers.tsv --liberty $(CELL_LIB) --out $(FAST_METAL_PATCH) \
	    | tee $(FAST_METAL_DIR)/status_metal.log

# Stages on release 2.0's final database: start figures, connections, detailed routing
fast-metal-layout: $(FAST_METAL_DIR)/2_route.odb

$(FAST_METAL_DIR)/stamps/layout.sum: $(FAST_METAL_PATCH)/metal_patch.tcl $(FAST_DIR)/design.json FORCE | sram-views
	$(call stamp,$(FAST_BASE_FINAL) $(FAST_METAL_PATCH)/metal_patch.tcl $(FAST_SDC) $(FAST_LIBS) $(FAST_METAL_SCRIPTS) \
	    eco/abort_start.tcl eco/metal_connect.tcl eco/metal_route.tcl $(ECO_EXTRACT_FILES) \
	    $(FLOW_HOME)/platforms/sky130hd/setRC.tcl,$(ABORT_SETTINGS))

$(FAST_METAL_DIR)/2_route.odb: $(FAST_METAL_DIR)/stamps/layout.sum
	@mkdir -p $(FAST_METAL_DIR)/logs
	EXTRACT_DB=$(FAST_BASE_RESULTS)/6_final.def EXTRACT_RC=nom EXTRACT_SPEF=$(FAST_METAL_DIR)/start_nom.spef \
	    EXTRACT_THREADS=$(NUM_CORES) $(OPENROAD) -exit -no_init flow/extract.tcl > $(FAST_METAL_DIR)/logs/start_nom.log 2>&1 \
	    || { tail -20 $(FAST_METAL_DIR)/logs/start_nom.log; exit 1; }
	ABORT_START=$(FAST_BASE_RESULTS)/6_final.odb $(fast_metal_env) $(fast_metal_spefs) \
	    ABORT_RECORD=$(FAST_METAL_DIR)/start.tcl ABORT_REPORT=$(FAST_METAL_DIR)/start.rpt \
	    $(call fast_metal_stage,eco/abort_start.tcl,start)
	ABORT_START=$(FAST_BASE_RESULTS)/6_final.odb METAL_PATCH=$(FAST_METAL_PATCH)/metal_patch.tcl $(fast_metal_env) \
	    $(fast_metal_spefs) ABORT_OUTPUT=$(FAST_METAL_DIR)/1_connect.odb ABORT_RECORD=$(FAST_METAL_DIR)/connect.tcl \
	    ABORT_REPORT=$(FAST_METAL_DIR)/connect.rpt $(call fast_metal_stage,eco/metal_connect.tcl,connect)
	ABORT_DB=$(FAST_METAL_DIR)/1_connect.odb METAL_CONNECT_RECORD=$(FAST_METAL_DIR)/connect.tcl $(fast_metal_env) \
	    ABORT_DRC=$(FAST_METAL_DIR)/route_drc.rpt ABORT_OUTPUT=$@ \
	    ABORT_RECORD=$(FAST_METAL_DIR)/route.tcl ABORT_REPORT=$(FAST_METAL_DIR)/route.rpt \
	    $(call fast_metal_stage,eco/metal_route.tcl,route)
	cat $(FAST_METAL_DIR)/connect.rpt $(FAST_METAL_DIR)/route.rpt

# Fill, final database and GDS by the mended copy's flow as its ECO variant
$(FAST_METAL_DIR)/stamps/finish.sum: $(FAST_METAL_DIR)/2_route.odb FORCE
	$(call stamp,$(FAST_METAL_DIR)/2_route.odb $(FAST_BASE_RESULTS)/5_route.sdc $(FAST_FILES) flow/gds_pins.py,$(FLOW_SETTINGS))

$(FAST_ECO_RESULTS)/6_final.gds: $(FAST_METAL_DIR)/stamps/finish.sum | fast-release-synth
	@mkdir -p $(FAST_ECO_RESULTS)
	cp $(FAST_METAL_DIR)/2_route.odb $(FAST_ECO_RESULTS)/5_route.odb
	cp $(FAST_BASE_RESULTS)/5_route.sdc $(FAST_ECO_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory -C $(FAST_SRC) variant-finish FINISH_VARIANT=eco NUM_CORES=$(NUM_CORES)

# Extraction of the final layout for the copy's own checks, and the record against release 2.0
fast-metal-eco: $(FAST_METAL_DIR)/record.txt

$(FAST_METAL_DIR)/stamps/record.sum: $(FAST_ECO_RESULTS)/6_final.gds FORCE
	$(call stamp,$(FAST_BASE_FINAL) $(addprefix $(FAST_ECO_RESULTS)/6_final.,def odb gds) $(FAST_METAL_DIR)/start.tcl \
	    $(FAST_METAL_DIR)/connect.tcl $(FAST_METAL_DIR)/route.tcl $(FAST_SDC) $(FAST_LIBS) $(FAST_METAL_SCRIPTS) \
	    eco/metal_record.tcl eco/gds_layers.py $(ECO_EXTRACT_FILES),$(ABORT_SETTINGS) $(FAST_SETUP_TARGET) $(METAL_GDS_ALLOWED))

$(FAST_METAL_DIR)/record.txt: $(FAST_METAL_DIR)/stamps/record.sum
	@mkdir -p $(FAST_ECO_DIR)/logs
	for rc in max min nom; do \
	    EXTRACT_DB=$(FAST_ECO_RESULTS)/6_final.def EXTRACT_RC=$$rc EXTRACT_SPEF=$(FAST_ECO_DIR)/after_$$rc.spef \
	    EXTRACT_THREADS=$(NUM_CORES) $(OPENROAD) -exit -no_init flow/extract.tcl > $(FAST_ECO_DIR)/logs/after_$$rc.log 2>&1 \
	    || { tail -20 $(FAST_ECO_DIR)/logs/after_$$rc.log; exit 1; }; done
	ABORT_FINAL=$(FAST_ECO_RESULTS)/6_final.odb METAL_CONNECT_RECORD=$(FAST_METAL_DIR)/connect.tcl \
	    METAL_ROUTE_RECORD=$(FAST_METAL_DIR)/route.tcl $(fast_metal_env) \
	    ABORT_SPEF_MAX=$(FAST_ECO_DIR)/after_max.spef ABORT_SPEF_MIN=$(FAST_ECO_DIR)/after_min.spef \
	    ABORT_SPEF_NOM=$(FAST_ECO_DIR)/after_nom.spef METAL_SETUP_TARGET=$(FAST_SETUP_TARGET) METAL_CLOCK_SLEW=start \
	    ABORT_REPORT=$(FAST_METAL_DIR)/record.new \
	    $(call fast_metal_stage,eco/metal_record.tcl,record) || { cat $(FAST_METAL_DIR)/record.new; exit 1; }
	start=$$(grep -E 'met5|M5' $(FAST_BASE_RESULTS)/6_final.def | md5sum) \
	    && final=$$(grep -E 'met5|M5' $(FAST_ECO_RESULTS)/6_final.def | md5sum) \
	    && [ "$$start" = "$$final" ] || { echo "met5 of the grade's final DEF differs from release 2.0's"; exit 1; }
	python3 eco/gds_layers.py $(FAST_BASE_RESULTS)/6_final.gds $(FAST_ECO_RESULTS)/6_final.gds $(TOP) \
	    $(foreach layer,$(METAL_GDS_ALLOWED),--allow '$(layer)') --report $(FAST_METAL_DIR)/gds_layers.txt \
	    > $(FAST_METAL_DIR)/logs/gds_layers.log 2>&1 || { tail -20 $(FAST_METAL_DIR)/logs/gds_layers.log; exit 1; }
	{ cat $(FAST_METAL_DIR)/record.new; echo; echo "met5: shapes, vias and fill as in release 2.0"; echo; \
	    echo "GDS layers against release 2.0:"; cat $(FAST_METAL_DIR)/gds_layers.txt; } > $@
	cat $@
