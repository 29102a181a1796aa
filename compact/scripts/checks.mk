# Own sign-off scripts, for the targets that the sign-off command does not measure

# Inputs
# The routed layout by default. Each can be pointed at an earlier stage, for example
# make own-checks CHECK_DEF=build/flow/results/sky130hd/valga_acq/base/3_3_place_gp.odb.def
CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.odb.def
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_SPEF_MAX ?= $(ECO_DIR)/after_max.spef
CHECK_SPEF_MIN ?= $(ECO_DIR)/after_min.spef
CHECK_RTL ?= $(RTL)
CHECK_SRAM_MODELS ?= $(wildcard model/sram/*.v)
CHECK_SDC ?= $(FUNC_SDC)
CHECK_DIR := build/checks

# Kit views
CHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
CHECK_CELL_LEF := $(CHECK_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CHECK_MACRO_LEFS := $(foreach macro,$(MACROS),$(CHECK_KIT)/sky130_sram_macros/lef/$(macro).lef)
CHECK_CELL_MODELS := $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_LEFS := $(foreach lef,$(CHECK_CELL_LEF) $(CHECK_MACRO_LEFS),--lef $(lef))

# Chains 0 to 6 shift on core_clk and chain 7 on host_clk
SCAN_CLOCKS := core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,host_clk

OWN_CHECKS ?= utilization outline floorplan layers pin_order approved_cells hold_buffer_area scan_flush reset_unknowns clock \
	spares

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS)) own-check-abort_equivalence

# Every check runs, each into its own log, and the target fails if any failed
own-checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    log=$(CHECK_DIR)/$$check.log; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory own-check-$$check > $$log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	    echo "$$verdict $$check, $$(( $$(date +%s) - start )) s"; \
	    grep -v -e 'warning' -e '^make' $$log | tail -n 20 | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Floorplan targets, by the floorplan check
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(CHECK_FLOORPLAN_DEF) \
	--placed $(CHECK_DEF) $(CHECK_LEFS)

own-check-utilization:
	@$(FLOORPLAN_CHECK) --only utilization

own-check-outline:
	@$(FLOORPLAN_CHECK) --only settings

# Macro rows, gaps, channels and keep-outs of the final layout
own-check-floorplan:
	@$(FLOORPLAN_CHECK) --only macros

own-check-layers:
	@$(FLOORPLAN_CHECK) --only layers

own-check-pin_order:
	@$(FLOORPLAN_CHECK) --only pins

# Approved cells
# The subset holds from synthesis on, so the synthesized netlist is held to it too.
own-check-approved_cells:
	@python3 scripts/check_cells.py --liberty $(CELL_LIB) --lef $(CHECK_CELL_LEF) \
	    $(foreach macro,$(MACROS),--macro $(macro)) $(CHECK_SYNTH_NETLIST) $(CHECK_NETLIST) $(CHECK_DEF)

# Hold buffers
own-check-hold_buffer_area:
	@python3 scripts/check_hold_area.py --def $(CHECK_DEF) $(CHECK_LEFS)

# Scan shift through every chain
# The SRAMs are outside every chain, so the shift runs with port shells in their place. Their
# models would otherwise flag the port collisions that random shift data makes at their pins.
own-check-scan_flush:
	@rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	@python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --top $(TOP) --liberty $(CELL_LIB) \
	    $(foreach lef,$(CHECK_MACRO_LEFS),--lef $(lef)) --clocks $(SCAN_CLOCKS) \
	    --include $(CHECK_DIR)/scan/chains.svh --shells $(CHECK_DIR)/scan/shells.v --spares spare_
	@printf '%s\n' +incdir+$(CHECK_DIR)/scan +define+FUNCTIONAL +define+UNIT_DELAY= $(CHECK_CELL_MODELS) \
	    $(CHECK_DIR)/scan/shells.v $(CHECK_NETLIST) scripts/scan_flush_tb.sv > $(CHECK_DIR)/scan/files.f
	@timeout 600 $(call sim_run,$(CHECK_DIR)/scan/files.f,scan_flush_tb,,$(CHECK_DIR)/scan/sim.log) \
	    || { grep -v warning $(CHECK_DIR)/scan/sim.log | tail -n 20; exit 1; }
	@grep -e '^chain' -e '^SCAN' $(CHECK_DIR)/scan/sim.log
	@grep -qx 'SCAN PASS' $(CHECK_DIR)/scan/sim.log

# Four-state reset, on the RTL and on the netlist
# Both start from X, take both resets for the specification's minimum length, make a few
# register accesses and run a search of one hypothesis, at the description's core period.
CHECK_CORE_PERIOD ?= $(call design_list,[str(clock["period_ns"]) for clock in d["clocks"] if clock["port"] == "core_clk"])

own-check-reset_unknowns:
	@[ -n "$(CHECK_CORE_PERIOD)" ] || { echo "FAIL no core_clk period in design.json"; exit 1; }
	@rm -rf $(CHECK_DIR)/reset && mkdir -p $(CHECK_DIR)/reset
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	    $(CHECK_RTL) scripts/reset_tb.sv > $(CHECK_DIR)/reset/rtl.f
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	    $(CHECK_NETLIST) scripts/reset_tb.sv > $(CHECK_DIR)/reset/netlist.f
	@for design in rtl netlist; do \
	    log=$(CHECK_DIR)/reset/$$design.log; \
	    timeout 600 $(call sim_run,$(CHECK_DIR)/reset/$$design.f,reset_tb,+period_ns=$(CHECK_CORE_PERIOD),$$log) \
	        || { grep -v warning $$log | tail -n 20; exit 1; }; \
	    grep -qx 'RESET PASS' $$log || { grep -v warning $$log | tail -n 20; exit 1; }; \
	    echo "$$design at $(CHECK_CORE_PERIOD) ns: $$(grep 'unknown values' $$log)"; \
	done

# Clock tree targets, on the extracted layout at the slow and fast corners
# Each corner has a session of its own, because the latencies of several loaded corners mix. Both
# read the functional constraints as sign-off does, without the layout flow's scan flag.
CLOCK_MAX_INSERTION ?= 3.7
CLOCK_MAX_SKEW ?= 0.35
CLOCK_TAP_PATTERN ?= _tap_[0-9]+$$
CLOCK_DIR := $(CHECK_DIR)/clock
CLOCK_LEFS = $(PLATFORM_LEFS) $(CHECK_MACRO_LEFS)

# $(1) corner, $(2) parasitics
clock_session = env -u FLOW_SCAN_FREE CLOCK_CORNER=$(1) CLOCK_SPEF=$(2) CLOCK_TABLE=$(CLOCK_DIR)/$(1).txt \
	CLOCK_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)" CLOCK_LEFS="$(CLOCK_LEFS)" \
	CLOCK_DEF=$(CHECK_DEF) CLOCK_SDC=$(CHECK_SDC) CLOCK_TAP_PATTERN='$(CLOCK_TAP_PATTERN)' CLOCK_THREADS=4 \
	timeout 900 $(OPENROAD) -exit -no_init scripts/check_clock.tcl > $(CLOCK_DIR)/$(1).log 2>&1

own-check-clock:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@$(call clock_session,ss_100C_1v60,$(CHECK_SPEF_MAX)) & slow=$$!; \
	    $(call clock_session,ff_n40C_1v95,$(CHECK_SPEF_MIN)) & fast=$$!; \
	    wait $$slow; wait $$fast; \
	    python3 scripts/check_clock.py --slow $(CLOCK_DIR)/ss_100C_1v60.txt --fast $(CLOCK_DIR)/ff_n40C_1v95.txt \
	        --max-insertion $(CLOCK_MAX_INSERTION) --max-skew $(CLOCK_MAX_SKEW)

# Equivalence of the abort ECO's final netlist with the patched RTL, by the synthesis tool's own run
own-check-abort_equivalence:
	@$(MAKE) --no-print-directory abort-final-eq ABORT_EQ_FINAL_INPUT=$(CHECK_NETLIST)

# Spare cells, their ties and their reach over the logic. SPARES_USED names the spare cells that a
# metal change connected, which must drive a load; every other spare stays on its ties.
SPARE_CLUSTERS := $(shell sed -n 's/^export SPARE_CLUSTERS *= *//p' flow/config.mk)
SPARES_USED ?=

own-check-spares:
	@python3 scripts/check_spares.py --def $(CHECK_DEF) $(CHECK_LEFS) --clusters $(SPARE_CLUSTERS) \
	    $(addprefix --used ,$(SPARES_USED))
