# Valga-ACQ limits of the 98.304 MHz speed grade, from the specification: the block's own,
# with core_clk at 10.172 ns and the crossings bounded within one core_clk period
kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling: twice the planned 36,000 placed cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.172                 # 98.304 MHz (10.1725 ns)
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.60]

# Scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["scan"]
period_ns = 50.0                   # 20 MHz shift
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "host_clk"
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.60]

# Sample bus, core_clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Result stream, core_clk
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Register port, host_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: one hypothesis per 8,192 core_clk cycles
[[goal]]
figure = "bench_cycles_per_hypothesis"
max = 8192

# Outline fixed at RTL freeze: die 2,986.56 x 1,493.28 um, 2:1 with the long side south,
# from 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4459771
