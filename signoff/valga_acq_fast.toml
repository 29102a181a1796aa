include = "signoff/valga_acq_fast.limits.toml"
# The copy of the frozen design with both ECO patches, the bench's command placement and the grade's own
# patch, made by make fast-src, whose description names the copy. Its bench is the revision 3 bench with
# the command placement corrected, which judges the grade.
design = "build/fast/design.json"

[files]
synth = "build/fast/work/synth/valga_acq.v"
def = "build/fast/work/flow/results/sky130hd/valga_acq/eco/6_final.def"
gds = "build/fast/work/flow/results/sky130hd/valga_acq/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/fast/src/constraints/valga_acq.func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/fast/src/constraints/valga_acq.scan.sdc"]

# Design rules
# The SDC sets one transition limit for every net (1.0 ns, derived in the plan's timing budget)
[timing]
max_slew_ns = 1.0

# The SRAMs' typical-only Liberty limits address slew to 0.04 ns (10-90%), the last point of its
# tables, and no approved cell meets that at the slow corner. The switching address pins are held
# to the SDC's limit instead.
[[timing.macro_pin]]
name = [
    "u_capture.u_ram0.u_macro/addr0[*]",
    "u_capture.u_ram1.u_macro/addr0[*]",
    "u_fft.u_delay512.u_macro/addr0[*]",
    "u_fft.u_delay512.u_macro/addr1[*]",
    "u_fft.u_delay1024.u_macro/addr0[*]",
    "u_fft.u_delay1024.u_macro/addr1[*]",
    "u_fft.u_delay256.u_macro/addr0[*]",
    "u_fft.u_delay256.u_macro/addr1[*]",
    "u_fft.u_delay128.u_macro/addr0[*]",
    "u_fft.u_delay128.u_macro/addr1[*]",
    "u_accum.u_ram.u_macro/addr0[*]",
    "u_accum.u_ram.u_macro/addr1[*]"
]
reason = "sky130_sram macros: typical-only Liberty whose tables stop at 0.04 ns input slew, which is also its limit. The strongest approved driver (clkinv_8 behind a buf_8 at each pin) reaches 0.0455 ns at the slow corner (signoff-03), 0.030 ns being the limit in the cells' 20-80% measure. The macros' timing at these slews is extrapolated from the table, so it is an estimate."

# SRAMs
# The project's own quiet models, and the layout's copies of the LEF with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/fast/src/model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/fast/work/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["build/fast/src/model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/fast/work/flow/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/fast/src/model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/fast/work/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 11 bits, and the specification ignores the reserved bits of a write"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req_host", "u_regs.cmd_ack_core", "u_regs.status_req_core", "u_regs.status_ack_host"]
reason = "request and acknowledge of the four-phase handshakes that carry commands to core_clk and status to host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "host_rst_n"]
to = ["u_regs.u_core_down_sync.stage1_q", "u_regs.u_host_down_sync.stage1_q"]
reason = "each reset pin is reported to the other domain, which clears its side of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_capture_q", "u_regs.hold_search_q", "u_regs.hold_abort_q", "u_regs.hold_first_q", "u_regs.hold_count_q", "u_regs.hold_start_q"]
reason = "command and configuration held stable from before the request until the acknowledge; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold_q"]
reason = "status held stable from before the request until the acknowledge; the host loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through u_core_reset and u_host_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronizers, so the pins reach every flop directly; the tester holds them inactive during shift"

# Decks
# The kit's density rules run too: they passed once on the grade's first layout (fast-02's layout,
# 869 s, no marker), and bound each metal from above over the whole die.
[decks]
density = true

# Power
# The block's supply pins are its met5 straps, fed at both ends where the chip grid continues. Each
# strap gets one point at the west and one at the east edge of the die, on its pin. The straps are
# 3.2 um wide at a pitch of 108.8 um, the first VSS strap centred 32.64 um above the south edge and
# each VDD strap 54.4 um above a VSS strap. A last pair, VDD at 1,474.82 um and VSS at 1,481.62 um,
# serves the rows above the capture RAMs.
[power]
sources.VDD = [
    ["met5", 0.8, 87.04], ["met5", 2985.76, 87.04],
    ["met5", 0.8, 195.84], ["met5", 2985.76, 195.84],
    ["met5", 0.8, 304.64], ["met5", 2985.76, 304.64],
    ["met5", 0.8, 413.44], ["met5", 2985.76, 413.44],
    ["met5", 0.8, 522.24], ["met5", 2985.76, 522.24],
    ["met5", 0.8, 631.04], ["met5", 2985.76, 631.04],
    ["met5", 0.8, 739.84], ["met5", 2985.76, 739.84],
    ["met5", 0.8, 848.64], ["met5", 2985.76, 848.64],
    ["met5", 0.8, 957.44], ["met5", 2985.76, 957.44],
    ["met5", 0.8, 1066.24], ["met5", 2985.76, 1066.24],
    ["met5", 0.8, 1175.04], ["met5", 2985.76, 1175.04],
    ["met5", 0.8, 1283.84], ["met5", 2985.76, 1283.84],
    ["met5", 0.8, 1392.64], ["met5", 2985.76, 1392.64],
    ["met5", 0.8, 1474.82], ["met5", 2985.76, 1474.82]
]
sources.VSS = [
    ["met5", 0.8, 32.64], ["met5", 2985.76, 32.64],
    ["met5", 0.8, 141.44], ["met5", 2985.76, 141.44],
    ["met5", 0.8, 250.24], ["met5", 2985.76, 250.24],
    ["met5", 0.8, 359.04], ["met5", 2985.76, 359.04],
    ["met5", 0.8, 467.84], ["met5", 2985.76, 467.84],
    ["met5", 0.8, 576.64], ["met5", 2985.76, 576.64],
    ["met5", 0.8, 685.44], ["met5", 2985.76, 685.44],
    ["met5", 0.8, 794.24], ["met5", 2985.76, 794.24],
    ["met5", 0.8, 903.04], ["met5", 2985.76, 903.04],
    ["met5", 0.8, 1011.84], ["met5", 2985.76, 1011.84],
    ["met5", 0.8, 1120.64], ["met5", 2985.76, 1120.64],
    ["met5", 0.8, 1229.44], ["met5", 2985.76, 1229.44],
    ["met5", 0.8, 1338.24], ["met5", 2985.76, 1338.24],
    ["met5", 0.8, 1447.04], ["met5", 2985.76, 1447.04],
    ["met5", 0.8, 1481.62], ["met5", 2985.76, 1481.62]
]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clock gate bench
# The design's bench with a probe bound into every clock gate cell, and the abort and dropped-command
# cases in full. The design's own bench stays at the ports and runs both in short form.
[[extra_bench]]
top = "valga_acq_tb"
files = ["build/fast/src/tb/valga_model_pkg.sv", "build/fast/src/tb/valga_acq_tb.sv", "build/fast/src/tb/valga_gate_probe.sv",
    "build/fast/src/tb/cells/sky130_fd_sc_hd__sdlclkp_1.v", "build/fast/src/tb/cells/sky130_fd_sc_hd__sdlclkp_2.v"]
timescale = "1ns/1ps"
plusargs = ["+test=capture +sink=random +seed=11", "+test=reset_core +seed=12", "+test=abort_commands +sink=follow +seed=24",
    "+test=abort_capture +sink=random +seed=21", "+test=abort_search +sink=toggle +seed=22",
    "+test=abort_records +sink=random +seed=23", "+test=abort_reset +seed=25",
    "+test=dropped_commands +sink=random +seed=41", "+test=dropped_end +sink=random +seed=42",
    "+test=dropped_progress +sink=random +seed=43"]

# Absolute boundaries at the grade's clock ratio
# The grade's own bench places the host clock edge of each abort and of each search after a capture, so
# that every offset is reached, and checks the decision edge, PROGRESS and the capture-end drop boundary
# against release 1.4's cycle timing, and that the peak detector reads its unreset history flag only
# after loading it.
[[extra_bench]]
top = "valga_fast_tb"
files = ["fast/tb/valga_fast_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# Targets of release 2.0 at 98.304 MHz
# Insertion and skew as for releases 1.1 and 1.2, which the clock check also judges per branch and tap.
# Power and clock power are release 1.2's targets at the same energy per cycle, scaled by 12.207/10.172.
[[goal]]
figure = "clock_latency_ns"
max = 3.7

[[goal]]
figure = "clock_skew_ns"
max = 0.35

[[goal]]
figure = "clock_slew_ps"
max = 150.0

[[goal]]
figure = "power_mw"
max = 120.0

[[goal]]
figure = "clock_power_mw"
max = 15.6

[[goal]]
figure = "setup_slack_ns"
min = 0.0
