# Release 3.1: the compact derivative
# The frozen design of release 1.2 with both ECO patches is copied into build/compact/src, with the
# project's Makefile, flow, scripts and tool commands, and the derivative's own files then take the
# place of the frozen files at the same paths: compact/flow/ and compact/scripts/ hold its flow
# settings, layout scripts and check scripts. compact/derivative.mk, a new file in the copy, holds its
# changes to the ECO stage's rules, which the project's Makefile reads there. The copy is then built
# by that Makefile, whose results lie under build/compact/work. The derivative's targets are those of the
# copy with the prefix compact-, so make compact-place builds the copy's placed design, and sign-off
# reads the copy's results through signoff/valga_acq_compact.toml.

COMPACT_DIR ?= build/compact
# Floorplan candidate of the copy's flow settings, or another one in a folder of its own, such as
# make compact-groute COMPACT_CANDIDATE=A COMPACT_DIR=build/compact_A
COMPACT_CANDIDATE ?=
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_WORK := $(COMPACT_DIR)/work
COMPACT_COPY := rtl model tb tests constraints design.json flow scripts tools Makefile
COMPACT_SOURCES = $(shell find $(COMPACT_COPY) -type f -not -path '*/__pycache__/*' | sort)
COMPACT_FILES = $(shell find compact/derivative.mk compact/flow compact/scripts -type f -not -path '*/__pycache__/*' | sort)
COMPACT_LOCKED := rtl tb model constraints
COMPACT_STATUS_PATCHES = $(STATUS_PATCHES)
COMPACT_RESULTS := $(COMPACT_WORK)/flow/results/sky130hd/$(TOP)
COMPACT_PLACED_DEF := $(COMPACT_RESULTS)/base/3_3_place_gp.odb.def

.PHONY: compact-src compact-untouched compact-changes

# Patched copy
# The copy keeps its own description with paths from its root, for its own Makefile. Sign-off runs from
# the project's root and reads build/compact/design.json, whose paths name the copy. An ECO patch
# that touched a file the derivative replaces would be lost in the copy, so that stops it.
compact-src: $(COMPACT_DIR)/design.json

$(COMPACT_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(COMPACT_SOURCES) $(ABORT_PATCH) $(DROPPED_PATCH) $(COMPACT_STATUS_PATCHES) $(COMPACT_FILES) \
	    eco/netlist_design.py)

$(COMPACT_DIR)/design.json: $(COMPACT_DIR)/stamps/src.sum
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) $(COMPACT_WORK)
	cp -r $(COMPACT_COPY) $(COMPACT_SRC)/
	for patch in $(ABORT_PATCH) $(DROPPED_PATCH) $(COMPACT_STATUS_PATCHES); do \
	    python3 fast/untouched.py $$patch $(foreach file,$(COMPACT_FILES),--locked $(file:compact/%=%)) || exit 1; \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	for file in $(COMPACT_FILES:compact/%=%); do \
	    mkdir -p $(COMPACT_SRC)/$$(dirname $$file) && cp -p compact/$$file $(COMPACT_SRC)/$$file || exit 1; \
	done
	ln -s ../work $(COMPACT_SRC)/build
	cp $(COMPACT_SRC)/design.json $@.tmp
	python3 eco/netlist_design.py $@.tmp $(COMPACT_SRC)/
	mv $@.tmp $@

# The derivative's files replace none under rtl/, tb/, model/ or constraints/
compact-untouched:
	python3 fast/untouched.py --derivative compact $(COMPACT_FILES) $(addprefix --locked ,$(COMPACT_LOCKED))

# Each derivative file against the frozen file it replaces, or against nothing for a new file
compact-changes:
	@for file in $(COMPACT_FILES:compact/%=%); do \
	    if [ -f $$file ]; then frozen=$$file; label="frozen $$file"; else frozen=/dev/null; label="no frozen $$file"; fi; \
	    diff -u --label "$$label" --label "compact/$$file" $$frozen compact/$$file; \
	    [ $$? -le 1 ] || exit 1; \
	done

# Stages of the copy
COMPACT_STEPS := synth floorplan place cts groute route final eco eq floorplan-check own-checks sim sim-gates
COMPACT_VIEW_STEPS := picture clock-picture views

.PHONY: $(addprefix compact-,$(COMPACT_STEPS) $(COMPACT_VIEW_STEPS))

$(addprefix compact-,$(COMPACT_STEPS)): compact-%: $(COMPACT_DIR)/design.json
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) $* NUM_CORES=$(NUM_CORES) \
	    $(if $(COMPACT_CANDIDATE),FLOORPLAN_CANDIDATE=$(COMPACT_CANDIDATE))

# The pictures and hand-off views are those of release 3.2's layout, the metal-only change, which
# the copy's own rules would otherwise build again from its netlist
$(addprefix compact-,$(COMPACT_VIEW_STEPS)): compact-%: $(COMPACT_DIR)/design.json
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) $* NUM_CORES=$(NUM_CORES) $(COMPACT_METAL_LAYOUT)

# Early sign-off of the derivative's placed design
.PHONY: compact-early

compact-early: compact-place
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_PLACED_DEF)

# Power grid at every outline of the band
# The derivative's floorplan and grid scripts are run on its netlist at each row count from 64% to 66%
# starting utilization, and met5 is held to its spacing, with a VDD and a VSS strap serving the strip
# above the north row. GRID_PDN names another grid script, such as the frozen flow/pdn.tcl of
# releases 1.2 to 1.4, which fails at 455 rows.
GRID_ROWS ?= 453 454 455 456 457 458 459 460
GRID_PDN ?= $(COMPACT_SRC)/flow/pdn.tcl
GRID_DIR ?= $(COMPACT_DIR)/grid_sweep
GRID_THREADS := 2
GRID_SETTING = $(shell sed -n 's/^export $(1) *?\{0,1\}= *//p' $(COMPACT_SRC)/flow/config.mk)

.PHONY: compact-grid-sweep

compact-grid-sweep: compact-floorplan
	@rm -rf $(GRID_DIR) && mkdir -p $(GRID_DIR)
	@pids=; for rows in $(GRID_ROWS); do \
	    mkdir -p $(GRID_DIR)/rows_$$rows; \
	    { ROWS=$$rows THREADS=$(GRID_THREADS) PDN=$(GRID_PDN) FLOORPLAN=$(COMPACT_SRC)/flow/floorplan.tcl \
	        FLOORPLAN_CANDIDATE=$(call GRID_SETTING,FLOORPLAN_CANDIDATE) RESULTS_DIR=$(GRID_DIR)/rows_$$rows \
	        NETLIST=$(COMPACT_WORK)/synth/$(TOP).v SRAM_DIR=$(COMPACT_WORK)/flow/sram CELL_LIB=$(CELL_LIB) \
	        PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 MACRO_PLACE_HALO="$(call GRID_SETTING,MACRO_PLACE_HALO)" \
	        FLOORPLAN_CHANNEL=$(call GRID_SETTING,FLOORPLAN_CHANNEL) FLOORPLAN_NORTH_GAP=$(call GRID_SETTING,FLOORPLAN_NORTH_GAP) \
	        FLOORPLAN_ROW_GAP=$(call GRID_SETTING,FLOORPLAN_ROW_GAP) \
	        timeout 900 $(call router_script,compact/grid_sweep.tcl) > $(GRID_DIR)/rows_$$rows.log 2>&1; } & \
	    pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done
	@passed=0; for rows in $(GRID_ROWS); do \
	    line=$$(grep -E "^rows $$rows: (pass|FAIL), " $(GRID_DIR)/rows_$$rows.log | tail -n 1); \
	    [ -n "$$line" ] || line="rows $$rows: FAIL, no verdict (see $(GRID_DIR)/rows_$$rows.log)"; \
	    echo "$$line"; case "$$line" in *": pass, "*) passed=$$((passed + 1));; esac; \
	done; echo "$$passed of $(words $(GRID_ROWS)) row counts pass"; [ $$passed -eq $(words $(GRID_ROWS)) ]

# Sign-off of the derivative
# The command's verdict first, then the copy's own scripts on its ECO layout, which run whatever the
# verdict was. The spares check takes the spare cells that release 3.2's metal change connected from
# the change's manifest (eco/spares_used.py); an unreadable manifest fails the sign-off.
.PHONY: compact-signoff compact-signoff-layout compact-views-signoff

# Release 3.2's layout is the metal-only change of release 3.1's (compact/status.mk), whose floorplan
# the copy's own checks read.
compact-signoff-layout: compact-metal-eco

compact-signoff: compact-signoff-layout
	status=0; signoff run signoff/$(TOP)_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	    used=$$(python3 eco/spares_used.py $(COMPACT_METAL_PATCH)/metal_patch.json) || status=1; \
	    $(MAKE) --no-print-directory -C $(COMPACT_SRC) own-checks NUM_CORES=$(NUM_CORES) \
	    CHECK_FLOORPLAN_DEF=$(abspath $(COMPACT_BASE_WORK))/flow/results/sky130hd/$(TOP)/base/2_floorplan.odb.def \
	    SPARES_USED="$$(echo $$used)" || status=1; \
	    exit $$status

# Hand-off views of the derivative against sign-off's own output
COMPACT_SIGNOFF_OUTPUT ?= build/signoff/$(TOP)_compact

compact-views-signoff: $(COMPACT_DIR)/design.json
	$(MAKE) --no-print-directory -C $(COMPACT_SRC) views-signoff SIGNOFF_OUTPUT=$(abspath $(COMPACT_SIGNOFF_OUTPUT)) \
	    NUM_CORES=$(NUM_CORES) $(COMPACT_METAL_LAYOUT)

# Endpoints below a slack bound at the slow corner, grouped by unit and register, with each group's
# worst path, on the flow's database COMPACT_REPORT_STAGE, by the grade's endpoint report
COMPACT_REPORT_STAGE ?= 3_5_place_dp
COMPACT_REPORT_TREE = $(if $(filter 4_% 5_% 6_%,$(COMPACT_REPORT_STAGE)),1,0)
COMPACT_REPORT_ROUTES = $(if $(filter 5_% 6_%,$(COMPACT_REPORT_STAGE)),1,0)
COMPACT_REPORT_BOUND ?= 1.5
COMPACT_REPORT_DIR := $(COMPACT_DIR)/reports

.PHONY: compact-endpoints

compact-endpoints: $(COMPACT_DIR)/design.json
	@mkdir -p $(COMPACT_REPORT_DIR)
	ENDPOINT_DB=$(COMPACT_RESULTS)/base/$(COMPACT_REPORT_STAGE).odb ENDPOINT_SDC=$(COMPACT_SRC)/constraints/$(TOP).func.sdc \
	    ENDPOINT_SRAM_DIR=$(COMPACT_WORK)/flow/sram ENDPOINT_BOUND=$(COMPACT_REPORT_BOUND) ENDPOINT_THREADS=4 \
	    ENDPOINT_TREE=$(COMPACT_REPORT_TREE) ENDPOINT_GLOBAL_ROUTES=$(COMPACT_REPORT_ROUTES) \
	    ENDPOINT_PATHS=$(COMPACT_REPORT_DIR)/$(COMPACT_REPORT_STAGE).paths.txt \
	    $(call router_script,fast/endpoints.tcl) > $(COMPACT_REPORT_DIR)/$(COMPACT_REPORT_STAGE).log 2>&1 \
	    || { tail -20 $(COMPACT_REPORT_DIR)/$(COMPACT_REPORT_STAGE).log; exit 1; }
	python3 fast/endpoint_groups.py $(COMPACT_REPORT_DIR)/$(COMPACT_REPORT_STAGE).paths.txt --bound $(COMPACT_REPORT_BOUND) \
	    | tee $(COMPACT_REPORT_DIR)/$(COMPACT_REPORT_STAGE).groups.txt

# Floorplan candidates side by side
include compact/candidates.mk
