# Floorplan candidates of the derivative, side by side at global routing
# COMPACT_DIR is a candidate's build folder, whose src and work are laid out as in build/compact.
# Release 3.0's own build is measured first, and each candidate is scaled and compared against it.
#   make compare-candidate COMPACT_DIR=build/compact_A COMPARE_REGIONS=build/compact_A/regions.txt

COMPACT_DIR ?= build/compact
COMPARE_SCRIPTS ?= compact
COMPARE_STAGE ?= 5_1_grt
COMPARE_OUT ?= build/candidates
COMPARE_THREADS ?= 4
COMPARE_NAME ?= $(notdir $(COMPACT_DIR))_$(COMPARE_STAGE)
COMPARE_REGIONS ?= $(COMPACT_DIR)/work/flow/results/sky130hd/$(TOP)/base/regions.txt

# Reference: release 3.0's build at global routing, with the regions of its floorplan, and the
# workload's activity that sign-off wrote for release 3.0's final layout. Both come from a checkout of
# commit 3ada5f6: make compact-signoff there, then its build/compact and
# build/signoff/valga_acq_compact/activity/activity.tcl copied here.
COMPARE_REFERENCE_DIR ?= build/compact_30
COMPARE_ACTIVITY ?= $(COMPARE_REFERENCE_DIR)/activity.tcl
COMPARE_REFERENCE_REGIONS ?= $(COMPARE_SCRIPTS)/regions_30.txt
COMPARE_REFERENCE_NAME := release30_5_1_grt
COMPARE_REFERENCE_SUMMARY := $(COMPARE_OUT)/$(COMPARE_REFERENCE_NAME).summary.txt

# Release 3.0's sign-off on its final layout (signoff/valga_acq_compact.toml, report.json)
COMPARE_SIGNOFF = COMPARE_SIGNOFF_POWER_MW=94.24 COMPARE_SIGNOFF_CLOCK_MW=11.47 \
	COMPARE_SIGNOFF_MEAN_NS=4.026 COMPARE_SIGNOFF_SKEW_NS=0.405 COMPARE_SIGNOFF_FAST_MEAN_NS=1.462

# Settings of one run: $(1) build folder, $(2) flow stage, $(3) name, $(4) regions file
compare_env = COMPARE_DB=$(1)/work/flow/results/sky130hd/$(TOP)/base/$(2).odb \
	COMPARE_SDC=$(firstword $(wildcard $(1)/work/flow/results/sky130hd/$(TOP)/base/$(2).sdc) \
	    $(1)/work/flow/results/sky130hd/$(TOP)/base/3_place.sdc) \
	COMPARE_GRT_LOG=$(1)/work/flow/logs/sky130hd/$(TOP)/base/5_1_grt.log \
	COMPARE_WIRES=$(if $(filter 5_% 6_%,$(2)),global_routing,placement) \
	COMPARE_SRAM_DIR=$(1)/work/flow/sram COMPARE_NETLIST=$(1)/work/synth/$(TOP).v \
	COMPARE_ACTIVITY=$(COMPARE_ACTIVITY) COMPARE_REGIONS=$(4) COMPARE_NAME=$(3) COMPARE_OUT=$(COMPARE_OUT) \
	COMPARE_THREADS=$(COMPARE_THREADS) COMPARE_MACRO_HALO_UM=5 COMPARE_SPARE_REACH_UM=150 $(COMPARE_SIGNOFF)

# Reference figures read from release 3.0's summary
summary_value = $$(sed -n 's/^$(1) = //p' $(COMPARE_REFERENCE_SUMMARY))
compare_reference = COMPARE_REFERENCE_POWER_MW=$(call summary_value,power_est_mw) \
	COMPARE_REFERENCE_CLOCK_MW=$(call summary_value,clock_est_mw) \
	COMPARE_REFERENCE_WIRE_UM=$(call summary_value,wire_grt_um) \
	COMPARE_REFERENCE_OVERFLOW=$(call summary_value,overflow)
compare_self = COMPARE_REFERENCE_POWER_MW=self COMPARE_REFERENCE_CLOCK_MW=self \
	COMPARE_REFERENCE_WIRE_UM=self COMPARE_REFERENCE_OVERFLOW=self

# Report, summary and picture of one database: $(1) build folder, $(2) stage, $(3) name, $(4) regions
# file, $(5) reference settings
define compare_layout
	@mkdir -p $(COMPARE_OUT)
	$(call compare_env,$(1),$(2),$(3),$(4)) $(5) \
	    $(call router_script,$(COMPARE_SCRIPTS)/candidate_report.tcl) > $(COMPARE_OUT)/$(3).log 2>&1 \
	    || { tail -20 $(COMPARE_OUT)/$(3).log; exit 1; }
	rm -rf $(COMPARE_OUT)/$(3).parts && mkdir -p $(COMPARE_OUT)/$(3).parts
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPARE_OUT)/$(3).def PICTURE_SRAM_DIR=$(1)/work/flow/sram \
	    PICTURE_MARKS=$(COMPARE_OUT)/$(3).marks.txt PICTURE_PARTS=$(COMPARE_OUT)/$(3).parts \
	    $(OPENROAD) -exit -no_init $(COMPARE_SCRIPTS)/candidate_picture.tcl > $(COMPARE_OUT)/$(3).picture.log 2>&1 \
	    || { tail -20 $(COMPARE_OUT)/$(3).picture.log; exit 1; }
	python3 $(COMPARE_SCRIPTS)/candidate_picture.py $(COMPARE_OUT)/$(3).marks.txt $(COMPARE_OUT)/$(3).parts \
	    $(COMPARE_OUT)/$(3).png
endef

.PHONY: compare-reference compare-candidate

compare-reference: $(COMPARE_REFERENCE_SUMMARY)

$(COMPARE_REFERENCE_SUMMARY): $(COMPARE_REFERENCE_DIR)/work/flow/results/sky130hd/$(TOP)/base/5_1_grt.odb \
    $(COMPARE_SCRIPTS)/candidate_report.tcl $(COMPARE_REFERENCE_REGIONS)
	$(call compare_layout,$(COMPARE_REFERENCE_DIR),5_1_grt,$(COMPARE_REFERENCE_NAME),$(COMPARE_REFERENCE_REGIONS),$(compare_self))

compare-candidate: $(COMPARE_REFERENCE_SUMMARY)
	$(call compare_layout,$(COMPACT_DIR),$(COMPARE_STAGE),$(COMPARE_NAME),$(COMPARE_REGIONS),$(compare_reference))

# Density by region of any stage, placement included
.PHONY: compare-density

compare-density:
	@DENSITY_DB=$(COMPACT_DIR)/work/flow/results/sky130hd/$(TOP)/base/$(COMPARE_STAGE).odb DENSITY_REGIONS=$(COMPARE_REGIONS) \
	    $(call router_script,$(COMPARE_SCRIPTS)/region_density.tcl) 2>&1 | sed -n '/^region /,$$p'
