include = "signoff/valga_acq_compact.limits.toml"
# The copy of the frozen design with both ECO patches and the derivative's own flow settings and layout
# scripts, made by make compact-src, whose description names the copy. Its RTL and bench are revision 3
# of release 1.4.
design = "build/compact/design.json"

[files]
synth = "build/compact/work/synth/valga_acq.v"
def = "build/compact/work/flow/results/sky130hd/valga_acq/eco/6_final.def"
gds = "build/compact/work/flow/results/sky130hd/valga_acq/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/compact/src/constraints/valga_acq.func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/compact/src/constraints/valga_acq.scan.sdc"]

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
model = ["build/compact/src/model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/compact/work/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["build/compact/src/model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/compact/work/flow/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/compact/src/model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/compact/work/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
# The kit's density rules run too, and bound each metal from above over the whole die.
[decks]
density = true

# Power
# The block's supply pins are its met5 straps, fed at both ends where the chip grid continues. Each
# strap gets one point at the west and one at the east edge of the die, on its pin. The straps are
# 3.2 um wide at a pitch of 108.8 um, the first VSS strap centred 32.64 um above the south edge and
# each VDD strap 54.4 um above a VSS strap. The last regular VSS strap, at 1,229.44 um, lies in the
# strip above the north row, and the grid script adds a VDD strap at 1,240.66 um beside it.
[power]
sources.VDD = [
    ["met5", 0.8, 87.04], ["met5", 2507.04, 87.04],
    ["met5", 0.8, 195.84], ["met5", 2507.04, 195.84],
    ["met5", 0.8, 304.64], ["met5", 2507.04, 304.64],
    ["met5", 0.8, 413.44], ["met5", 2507.04, 413.44],
    ["met5", 0.8, 522.24], ["met5", 2507.04, 522.24],
    ["met5", 0.8, 631.04], ["met5", 2507.04, 631.04],
    ["met5", 0.8, 739.84], ["met5", 2507.04, 739.84],
    ["met5", 0.8, 848.64], ["met5", 2507.04, 848.64],
    ["met5", 0.8, 957.44], ["met5", 2507.04, 957.44],
    ["met5", 0.8, 1066.24], ["met5", 2507.04, 1066.24],
    ["met5", 0.8, 1175.04], ["met5", 2507.04, 1175.04],
    ["met5", 0.8, 1240.66], ["met5", 2507.04, 1240.66]
]
sources.VSS = [
    ["met5", 0.8, 32.64], ["met5", 2507.04, 32.64],
    ["met5", 0.8, 141.44], ["met5", 2507.04, 141.44],
    ["met5", 0.8, 250.24], ["met5", 2507.04, 250.24],
    ["met5", 0.8, 359.04], ["met5", 2507.04, 359.04],
    ["met5", 0.8, 467.84], ["met5", 2507.04, 467.84],
    ["met5", 0.8, 576.64], ["met5", 2507.04, 576.64],
    ["met5", 0.8, 685.44], ["met5", 2507.04, 685.44],
    ["met5", 0.8, 794.24], ["met5", 2507.04, 794.24],
    ["met5", 0.8, 903.04], ["met5", 2507.04, 903.04],
    ["met5", 0.8, 1011.84], ["met5", 2507.04, 1011.84],
    ["met5", 0.8, 1120.64], ["met5", 2507.04, 1120.64],
    ["met5", 0.8, 1229.44], ["met5", 2507.04, 1229.44]
]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clock gate bench
# The design's bench with a probe bound into every clock gate cell, and the abort and dropped-command
# cases in full. The design's own bench stays at the ports and runs both in short form.
[[extra_bench]]
top = "valga_acq_tb"
files = ["build/compact/src/tb/valga_model_pkg.sv", "build/compact/src/tb/valga_acq_tb.sv", "build/compact/src/tb/valga_gate_probe.sv",
    "build/compact/src/tb/cells/sky130_fd_sc_hd__sdlclkp_1.v", "build/compact/src/tb/cells/sky130_fd_sc_hd__sdlclkp_2.v"]
timescale = "1ns/1ps"
plusargs = ["+test=capture +sink=random +seed=11", "+test=reset_core +seed=12", "+test=abort_commands +sink=follow +seed=24",
    "+test=abort_capture +sink=random +seed=21", "+test=abort_search +sink=toggle +seed=22",
    "+test=abort_records +sink=random +seed=23", "+test=abort_reset +seed=25",
    "+test=dropped_commands +sink=random +seed=41", "+test=dropped_end +sink=random +seed=42",
    "+test=dropped_progress +sink=random +seed=43"]

# Targets of release 3.0
# Insertion and skew as for releases 1.1 and 1.2, which the clock check also judges per branch and tap,
# clock-pin slew under 150 ps, clock power at most release 1.4's 11.17 mW (signoff-14), and setup met.
# The die area and release 1.4's power stand in the limits.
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
figure = "clock_power_mw"
max = 11.17

[[goal]]
figure = "setup_slack_ns"
min = 0.0
