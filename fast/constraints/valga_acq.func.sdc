# Valga-ACQ functional mode, 98.304 MHz speed grade

# Clocks
create_clock -name core_clk -period 10.172 [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# The layout flow sets FLOW_SCAN_FREE and leaves both pins free, so that it times and repairs the
# shift paths beside the functional ones. Sign-off holds both pins low in this mode.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
if {!$scan_free} {
    # Functional mode: no scan shift and no test bypass
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Variation
# The SRAMs have a typical view only, so they get 10% where the cells and wires get 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# One transition limit for every net, clocks included, derived in the plan from the cells' tables and
# the slow-corner stage budget. The SRAM address pins are held to it in place of their own 0.04 ns.
set_max_transition 1.0 [current_design]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Sample bus
set_input_delay {*}$core_outside -max 4.9 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -max 4.9 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# Result stream
set_input_delay {*}$core_outside -max 6.1 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 6.1 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# Register port
set_input_delay {*}$host_outside -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$host_outside -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on host_clk. Where the layout flow leaves scan_en free,
# each scan port gets the fifth of the period that it has in shift (10 of 50 ns). test_mode gets the
# same budget as scan_en. Held constant, its long net to the clock gates went without repair.
if {$scan_free} {
    set core_scan_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$core_outside -max [expr {0.2 * 10.172}] $core_scan_in
    set_input_delay {*}$core_outside -min 0.0 $core_scan_in
    set_output_delay {*}$core_outside -max [expr {0.2 * 10.172}] $core_scan_out
    set_output_delay {*}$core_outside -min 0.0 $core_scan_out
    set_input_delay {*}$host_outside -max [expr {0.2 * 20.0}] [get_ports scan_in[7]]
    set_input_delay {*}$host_outside -min 0.0 [get_ports scan_in[7]]
    set_output_delay {*}$host_outside -max [expr {0.2 * 20.0}] [get_ports scan_out[7]]
    set_output_delay {*}$host_outside -min 0.0 [get_ports scan_out[7]]
} else {
    # The scan inputs reach only the flops' scan data pins, which scan_en deselects in this mode
    set_case_analysis 0 [get_ports scan_in[*]]
}

# Crossings between the clocks
# core_clk and host_clk are asynchronous. Every path between them ends in a two-flop synchronizer or
# in data held stable behind a synchronized handshake, so it needs a bound on its delay, not a capture
# edge, and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Same reason as above, host to core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Asynchronous crossing, core to host: no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Asynchronous crossing, host to core: no hold relation between the clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Reset inputs
# Both resets assert asynchronously and reach only the reset synchronizers and the synchronizers that
# report one domain's reset to the other, so they are bounded like a crossing. The zero input delay
# only gives the bound a clock edge to count from, without which the router leaves these paths untimed.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$host_outside 0.0 [get_ports host_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# Asynchronous reset inputs: no clock to hold against
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
