# OpenROAD-flow-scripts settings for valga_acq on sky130hd

export DESIGN_NAME = valga_acq
export PLATFORM = sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

ifeq ($(strip $(PDK_ROOT)),)
  $(error PDK_ROOT is not set)
endif

# Results under build/, never in the checkout
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# Eight threads, fixed, so that run times and results compare from run to run
export NUM_CORES = 8

# Inputs
# Synthesis runs outside the flow. The flow copies this netlist in place of its own synthesis.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/valga_acq.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/valga_acq.func.sdc
# The flow drops SDC_FILE after synthesis, and the clock tree step reads the constraints again
export CONSTRAINTS_SDC = $(SDC_FILE)

# The functional SDC leaves scan_en free and gives the scan ports their shift budgets under this
# flag, so that shift paths get setup and hold repair beside the functional ones
export FLOW_SCAN_FREE = 1

# Libraries
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copies of the SRAM views
# The kit LEFs carry no antenna data, so nets into the macros could break the antenna rule unseen:
# every input pin gets a gate area of 0.06 um2. The kit Liberty limits address and mask slew to
# 0.04 ns, which stops repair_design at the slow corner. The copy drops that limit, and sign-off,
# which reads the kit's view, still holds the pins to it.
SRAM_VIEW_DIR = $(WORK_HOME)/sram
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEW_DIR)/$(macro)_TT_1p8V_25C.lib)
# Kit layouts for the GDS merge
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT_DIR)/gds/$(macro).gds)

$(SRAM_VIEW_DIR)/%.lef: $(SRAM_KIT_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	grep -q ANTENNAGATEAREA $@.tmp
	mv $@.tmp $@

$(SRAM_VIEW_DIR)/%.lib: $(SRAM_KIT_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# Corners
# Setup at ss 1.60 V 100 C and hold at ff 1.95 V -40 C, as sign-off judges them. The SRAMs have a
# typical view only, which serves in both corners under the SDC's wider derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Approved cell subset
# Derived from the installed Liberty on every run. The platform appends its own list.
DONT_USE_LIST := $(shell python3 $(FLOW_DIR)/dont_use.py $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib)
ifneq ($(.SHELLSTATUS),0)
  $(error flow/dont_use.py failed)
endif
ifeq ($(strip $(DONT_USE_LIST)),)
  $(error flow/dont_use.py gave an empty list)
endif
export DONT_USE_CELLS = $(DONT_USE_LIST)

# Floorplan
# The outline is 2:1 with the long side south, sized for 65% starting utilization counted as
# sign-off counts it: standard cells, taps and macros over the core, on the floorplan database after
# the scan swap and tap insertion, with the 520 spare cells that placement adds. From the copy's
# synthesized netlist (21,757 cells, 8,023 registers):
#   standard cells after the scan swap          352,050 um2
#   spare cells, 64 clusters                      4,946 um2
#   macros (3 x 32x512, 8x1024, 3 x 32x256)  1,629,026 um2
#   taps, one 0.46 um site per 28 um of free row, 1.64% of the core outside the macros
# 0.65 A = 356,996 + 1,629,026 + 0.0164 (A - 1,629,026) gives A = 3.092 mm2, near 2,487 by 1,243 um.
# Rounded to whole rows and sites: 457 rows of 2.72 um (1,243.04 um) by 5,407 sites of 0.46 um
# (2,487.22 um), 3.092 mm2, 64.99% by the same count and 64.83% on the floorplan alone. The die is
# exactly 2:1, 2,507.84 by 1,253.92 um (3.145 mm2), and the core origin (10.12, 5.44) is a whole
# number of sites and met1 pitches from the die origin. 456 rows would give 65.26%.
export DIE_AREA = 0 0 2507.84 1253.92
export CORE_AREA = 10.12 5.44 2497.34 1248.48

# Macros
# Keep-out of 5 um round every SRAM: rows stop there, and the address drivers sit at its edge.
export MACRO_PLACE_HALO = 5 5

# Gaps of the macro rows, each a lower bound that the rows' top edges, which stand on a 6.9 um grid,
# round up by up to 6.9 um. A channel of 60 um between two macros of a row and at its west end
# holds the pins on the macros' side edges. The north gap carries u_delay1024's write data and the
# capture RAMs' tied port 1 pins, about a dozen wires along the row, which 15 um clear of the
# keep-out hold on met1 and met3. The channel between the rows holds the capture read side, the
# wipeoff, stage 1 and the write sides of the middle row's delays. Sized from those cells alone, at
# 70 um, it took 0.059 mm2 of cells at 39% and the wires between the south band and the peak
# detector, and the detailed router sent nets of 230 um round detours of over 3 mm, with 100 nets
# over the transition limit. At 100 um it takes 30 um of the south band's height, which stood at 27%.
export FLOORPLAN_CHANNEL = 60
export FLOORPLAN_NORTH_GAP = 20
export FLOORPLAN_ROW_GAP = 100
export FLOORPLAN_CANDIDATE ?= B
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Don't-use list and SRAM address drivers ahead of the floorplan's repair, drivers placed once the
# taps stand
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/sram_drivers.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan
# Flops become scan flops once the floorplan exists and are stitched after global placement.
export POST_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Routing layers
# Signals stay on met1 to met4, and met5 carries the supply alone.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Global placement
# About 0.35 mm2 of standard cells share some 2.5 mm2 of free core, so the target density sets how
# tightly they cluster rather than whether they fit. 0.50 keeps the datapath compact, with room
# for the tree and repair to add 10 points.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1

# Routability-driven placement inflates cells across the whole die. The SRAM channels are guarded by
# soft blockages instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Spare cells
# Made once placement and the scan stitch are done, so that no spare flop joins a chain. Every logic
# cell must lie within 150 um of a cluster, the reach of an x1 gate. Release 1.4 had 52 clusters, but
# on this floorplan the cover needs 60 of them, so the derivative has 64, and the last four go where
# the logic is densest.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_CLUSTERS = 64

# Padding for tie cells at every legalization
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/cell_padding.tcl

# Clock tree
# core_clk's tree is built by flow/clock_tree.tcl ahead of the builder: a clkbuf_8 at the pin, the
# two clock gates and a third gate with its enable tied on for the free registers beside it, and
# behind each gate three stages of clkinv_8 out to one tap for each region of sinks. The builder
# makes only the leaves below the taps. The script then puts a chain of clkbuf_2 in front of each
# early tap and trims each tap's third stage on global routes. host_clk keeps the builder's own
# tree. CLOCK_TREE = builder gives the builder's tree for both clocks, as in release 1.0, for
# comparison. The stock repair after the tree is skipped, and POST_CTS_TCL repairs timing once the
# port budgets follow the tree.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8

CLOCK_TREE ?= trunk
ifeq ($(CLOCK_TREE),trunk)
  export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
else
  export PRE_CTS_TCL = $(FLOW_DIR)/cell_padding.tcl
endif

# Leaf clusters
# The builder splits each branch in two at every level, so the depth follows the number of leaves.
# Clusters of up to 28 registers within 70 um, each driven by a clkbuf_8, take out levels and the
# padding that the free branch needs to match them. The small diameter keeps the leaf wires short
# enough for the clock slew limit. CTS_ARGS replaces the stock arguments, which are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size 28 -sink_clustering_max_diameter 70 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Timing repair
# Hold is repaired with buffers at both corners. The margin covers the change from estimated to
# extracted wires, which took about 20 ps of it at the fast corner, and the ECO stage mends what the
# extracted wires still miss. With the tree's longer branches, 0.12 ns here took 1.6% of the cell
# area in hold buffers against the 1% target, so 50 ps are kept in hand.
export HOLD_SLACK_MARGIN = 0.05

# Global routing
# The flow's repair after global routing is left out. It met hold on the register port's inputs in
# three rounds and then went on to add more than 1,000 hold buffers against the 1% target. The ECO
# stage repairs setup and hold on the extracted wires instead, which are what sign-off reads.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL with a ratio margin, in place of the stock pass
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Filler cells and metal fill
export USE_FILL = 1

# GDS layer map
# The platform's technology file maps no layer for metal fill, so the stream would put the fill of
# each metal on a layer of its own. A run-time copy maps met1 to met5 fill to the kit's fill
# datatype 28.
KLAYOUT_DIR := $(WORK_HOME)/klayout
override export KLAYOUT_TECH_FILE := $(KLAYOUT_DIR)/sky130hd.lyt

$(KLAYOUT_DIR)/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s|'met1.pin : 68/16'|'met1.FILL : 68/28';&|" \
	    -e "s|'met2.pin : 69/16'|'met2.FILL : 69/28';&|" \
	    -e "s|'met3.pin : 70/16'|'met3.FILL : 70/28';&|" \
	    -e "s|'met4.pin : 71/16'|'met4.FILL : 71/28';&|" \
	    -e "s|'met5.pin : 72/16'|'met5.FILL : 72/28';&|" \
	    -e "s|<base-path>.*</base-path>|<base-path>$(FLOW_HOME)/platforms/sky130hd/</base-path>|" $< > $@.tmp
	test $$(grep -o "met[1-5].FILL : [67][0-9]/28" $@.tmp | sort -u | wc -l) -eq 5
	mv $@.tmp $@
