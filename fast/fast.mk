# Release 2.0: the 98.304 MHz speed grade
# The frozen design of release 1.2 with both ECO patches and the bench's command placement is copied
# into build/fast/src, with the project's Makefile, flow, scripts and tool commands. The grade's RTL
# and design description come from its patch, fast/grade.patch, which holds changes under rtl/ and to
# design.json alone, and its own files then take the place of the frozen files at the same paths:
# fast/flow/, fast/constraints/ and fast/scripts/ hold its flow settings, layout scripts, constraints
# and floorplan check. The copy is then built by its own Makefile, whose results lie under
# build/fast/work. The grade's targets are those of the copy with the prefix fast-, so make fast-place
# builds the copy's placed design, and sign-off reads the copy's results through
# signoff/valga_acq_fast.toml. Commit 24d2592, release 2.0, holds the patch whole, with the changes to
# the files that fast/flow/, fast/constraints/ and fast/scripts/ now hold.

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_WORK := $(FAST_DIR)/work
FAST_PATCH ?= fast/grade.patch
FAST_PATCH_ONLY := rtl design.json
FAST_BENCH_PATCH ?= fast/placement.patch
FAST_STATUS_PATCHES = $(STATUS_PATCHES)
FAST_COPY := rtl model tb tests constraints design.json flow scripts tools Makefile
FAST_SOURCES = $(shell find $(FAST_COPY) -type f -not -path '*/__pycache__/*' | sort)
FAST_FILES = $(shell find fast/flow fast/constraints fast/scripts -type f -not -path '*/__pycache__/*' | sort)
FAST_LOCKED := tb model
FAST_RESULTS := $(FAST_WORK)/flow/results/sky130hd/$(TOP)
FAST_PLACED_DEF := $(FAST_RESULTS)/base/3_3_place_gp.odb.def

.PHONY: fast-src fast-untouched fast-changes

# Patched copy
# The copy keeps its own description with paths from its root, for its own Makefile. Sign-off runs from
# the project's root and reads build/fast/design.json, whose paths name the copy. A patch that touched
# a file the grade replaces would be lost in the copy, so that stops it.
fast-src: $(FAST_DIR)/design.json

$(FAST_DIR)/stamps/src.sum: FORCE
	$(call stamp,$(FAST_SOURCES) $(ABORT_PATCH) $(DROPPED_PATCH) $(FAST_STATUS_PATCHES) $(FAST_BENCH_PATCH) $(FAST_PATCH) \
	    $(FAST_FILES) \
	    fast/untouched.py eco/netlist_design.py)

$(FAST_DIR)/design.json: $(FAST_DIR)/stamps/src.sum
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC) $(FAST_WORK)
	cp -r $(FAST_COPY) $(FAST_SRC)/
	for patch in $(ABORT_PATCH) $(DROPPED_PATCH) $(FAST_STATUS_PATCHES) $(FAST_BENCH_PATCH) $(FAST_PATCH); do \
	    python3 fast/untouched.py $$patch $(foreach file,$(FAST_FILES),--locked $(file:fast/%=%)) || exit 1; \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; \
	done
	for file in $(FAST_FILES:fast/%=%); do \
	    mkdir -p $(FAST_SRC)/$$(dirname $$file) && cp -p fast/$$file $(FAST_SRC)/$$file || exit 1; \
	done
	ln -s ../work $(FAST_SRC)/build
	cp $(FAST_SRC)/design.json $@.tmp
	python3 eco/netlist_design.py $@.tmp $(FAST_SRC)/
	mv $@.tmp $@

# The grade's patch and its own files leave tb/ and model/ alone, and the patch changes nothing
# outside rtl/ and design.json
fast-untouched:
	python3 fast/untouched.py $(FAST_PATCH) $(addprefix --locked ,$(FAST_LOCKED))
	python3 fast/untouched.py --derivative fast $(FAST_FILES) $(addprefix --locked ,$(FAST_LOCKED))
	python3 fast/untouched.py $(FAST_PATCH) $(addprefix --only ,$(FAST_PATCH_ONLY))

# Each of the grade's files against the frozen file it replaces, then the grade's patch
fast-changes:
	@for file in $(FAST_FILES:fast/%=%); do \
	    if [ -f $$file ]; then frozen=$$file; label="frozen $$file"; else frozen=/dev/null; label="no frozen $$file"; fi; \
	    diff -u --label "$$label" --label "fast/$$file" $$frozen fast/$$file; \
	    [ $$? -le 1 ] || exit 1; \
	done
	@cat $(FAST_PATCH)

# Stages of the copy
# The copy's own sim and sim-gates targets would run the bench at its default period; fast/bench.mk
# runs it at the copy's.
FAST_STEPS := synth floorplan place cts groute route final eco eq floorplan-check unit own-checks
FAST_VIEW_STEPS := picture clock-picture views

.PHONY: $(addprefix fast-,$(FAST_STEPS) $(FAST_VIEW_STEPS))

$(addprefix fast-,$(FAST_STEPS)): fast-%: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FAST_SRC) $* NUM_CORES=$(NUM_CORES)

# The pictures and hand-off views are those of release 2.1's layout, the metal-only change, which
# the copy's own rules would otherwise build again from its netlist
$(addprefix fast-,$(FAST_VIEW_STEPS)): fast-%: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FAST_SRC) $* NUM_CORES=$(NUM_CORES) $(FAST_METAL_LAYOUT)

# Endpoints below a slack bound at the slow corner, grouped by unit and register, with each group's
# worst path. FAST_REPORT_STAGE names the flow's database that is read, and the tree and global
# routes are taken from 4_cts and 5_1_grt on.
FAST_REPORT_STAGE ?= 3_5_place_dp
FAST_REPORT_TREE = $(if $(filter 4_% 5_% 6_%,$(FAST_REPORT_STAGE)),1,0)
FAST_REPORT_ROUTES = $(if $(filter 5_% 6_%,$(FAST_REPORT_STAGE)),1,0)
FAST_REPORT_BOUND ?= 0.3
FAST_REPORT_DIR := $(FAST_DIR)/reports

.PHONY: fast-endpoints

fast-endpoints: $(FAST_DIR)/design.json
	@mkdir -p $(FAST_REPORT_DIR)
	ENDPOINT_DB=$(FAST_RESULTS)/base/$(FAST_REPORT_STAGE).odb ENDPOINT_SDC=$(FAST_SRC)/constraints/$(TOP).func.sdc \
	    ENDPOINT_SRAM_DIR=$(FAST_WORK)/flow/sram ENDPOINT_BOUND=$(FAST_REPORT_BOUND) ENDPOINT_THREADS=$(NUM_CORES) \
	    ENDPOINT_TREE=$(FAST_REPORT_TREE) ENDPOINT_GLOBAL_ROUTES=$(FAST_REPORT_ROUTES) \
	    ENDPOINT_PATHS=$(FAST_REPORT_DIR)/$(FAST_REPORT_STAGE).paths.txt \
	    $(call router_script,fast/endpoints.tcl) > $(FAST_REPORT_DIR)/$(FAST_REPORT_STAGE).log 2>&1 \
	    || { tail -20 $(FAST_REPORT_DIR)/$(FAST_REPORT_STAGE).log; exit 1; }
	python3 fast/endpoint_groups.py $(FAST_REPORT_DIR)/$(FAST_REPORT_STAGE).paths.txt --bound $(FAST_REPORT_BOUND) \
	    | tee $(FAST_REPORT_DIR)/$(FAST_REPORT_STAGE).groups.txt

# Early sign-off of the grade's placed design
.PHONY: fast-early

fast-early: fast-place
	signoff run signoff/$(TOP)_fast.toml --early $(FAST_PLACED_DEF)

# Sign-off of the grade
# The command's verdict first, then the project's own scripts, which run whatever the verdict was: the
# copy's own checks on its ECO layout (its floorplan, clock and scan targets are the grade's), and from
# the project's root the gate bench on the grade's netlists and the grade's own bench with its assertion.
FAST_OWN_CHECKS ?= fast_netlists fast_bench

.PHONY: fast-signoff fast-signoff-layout

# Release 2.1's layout is the metal-only change of release 2.0's (fast/status.mk), whose floorplan the
# copy's own checks read.
fast-signoff-layout: fast-metal-eco

fast-signoff: fast-signoff-layout
	status=0; signoff run signoff/$(TOP)_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) --no-print-directory -C $(FAST_SRC) own-checks NUM_CORES=$(NUM_CORES) \
	    CHECK_FLOORPLAN_DEF=$(abspath $(FAST_BASE_WORK))/flow/results/sky130hd/$(TOP)/base/2_floorplan.odb.def || status=1; \
	    $(MAKE) --no-print-directory own-checks CHECK_DIR=build/checks_fast OWN_CHECKS="$(FAST_OWN_CHECKS)" || status=1; \
	    exit $$status

# Hand-off views of the grade against sign-off's own output
.PHONY: fast-views-signoff

FAST_SIGNOFF_OUTPUT ?= build/signoff/$(TOP)_fast

fast-views-signoff: $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory -C $(FAST_SRC) views-signoff SIGNOFF_OUTPUT=$(abspath $(FAST_SIGNOFF_OUTPUT)) \
	    NUM_CORES=$(NUM_CORES) $(FAST_METAL_LAYOUT)
