tb/unit/valga_accum_tb.sv
rtl/valga_accum.sv
rtl/valga_slot_match.sv
rtl/valga_sram_32x256.sv
rtl/valga_prefix_adder.sv
model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/cells/sky130_fd_sc_hd__clkinv_8.v
tb/cells/sky130_fd_sc_hd__buf_8.v
