# Valga-ACQ scan shift mode

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name host_clk -period 50.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift: every flop takes its scan input, every clock gate is open and the reset pins reach the flops directly
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# core_clk ports
# Every pin but the resets gets 10 ns each way in shift.
set core_inputs [get_ports {smp_valid smp_data[*] res_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {smp_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# host_clk ports
set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$host_outside -max 10.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 10.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Crossings between the clocks
# The tester may run the two clock pins at any phase, and no chain crosses between them, so the
# functional paths between the domains keep the bound of functional mode and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Same reason as above, host to core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Asynchronous crossing, core to host: no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Asynchronous crossing, host to core: no hold relation between the clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Reset inputs
# The reset pins stay asynchronous in shift, where they reach the flops directly and the synchronizers
# that report one domain's reset to the other, so they keep the bound of functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# Asynchronous reset inputs: no clock to hold against
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
