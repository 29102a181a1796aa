include = "signoff/valga_acq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/valga_acq.v"
def = "build/flow/results/sky130hd/valga_acq/base/6_final.def"
gds = "build/flow/results/sky130hd/valga_acq/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/valga_acq.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/valga_acq.scan.sdc"]

# SRAMs
# The project's own quiet models, and the layout's copies of the LEF with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
from = ["u_regs.hold_capture_q", "u_regs.hold_search_q", "u_regs.hold_first_q", "u_regs.hold_count_q", "u_regs.hold_start_q"]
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

# Power
# The block's supply pins are its met5 straps, fed at both ends where the chip grid continues. Each
# strap gets one point at the west and one at the east edge of the die. The straps are 3.2 um wide
# at a pitch of 110.4 um, the first VDD strap centred 34.64 um above the south edge and each VSS
# strap 55.2 um above its VDD strap.
[power]
sources.VDD = [
    ["met5", 1.6, 34.64], ["met5", 2990.4, 34.64],
    ["met5", 1.6, 145.04], ["met5", 2990.4, 145.04],
    ["met5", 1.6, 255.44], ["met5", 2990.4, 255.44],
    ["met5", 1.6, 365.84], ["met5", 2990.4, 365.84],
    ["met5", 1.6, 476.24], ["met5", 2990.4, 476.24],
    ["met5", 1.6, 586.64], ["met5", 2990.4, 586.64],
    ["met5", 1.6, 697.04], ["met5", 2990.4, 697.04],
    ["met5", 1.6, 807.44], ["met5", 2990.4, 807.44],
    ["met5", 1.6, 917.84], ["met5", 2990.4, 917.84],
    ["met5", 1.6, 1028.24], ["met5", 2990.4, 1028.24],
    ["met5", 1.6, 1138.64], ["met5", 2990.4, 1138.64],
    ["met5", 1.6, 1249.04], ["met5", 2990.4, 1249.04],
    ["met5", 1.6, 1359.44], ["met5", 2990.4, 1359.44],
    ["met5", 1.6, 1469.84], ["met5", 2990.4, 1469.84]
]
sources.VSS = [
    ["met5", 1.6, 89.84], ["met5", 2990.4, 89.84],
    ["met5", 1.6, 200.24], ["met5", 2990.4, 200.24],
    ["met5", 1.6, 310.64], ["met5", 2990.4, 310.64],
    ["met5", 1.6, 421.04], ["met5", 2990.4, 421.04],
    ["met5", 1.6, 531.44], ["met5", 2990.4, 531.44],
    ["met5", 1.6, 641.84], ["met5", 2990.4, 641.84],
    ["met5", 1.6, 752.24], ["met5", 2990.4, 752.24],
    ["met5", 1.6, 862.64], ["met5", 2990.4, 862.64],
    ["met5", 1.6, 973.04], ["met5", 2990.4, 973.04],
    ["met5", 1.6, 1083.44], ["met5", 2990.4, 1083.44],
    ["met5", 1.6, 1193.84], ["met5", 2990.4, 1193.84],
    ["met5", 1.6, 1304.24], ["met5", 2990.4, 1304.24],
    ["met5", 1.6, 1414.64], ["met5", 2990.4, 1414.64]
]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
