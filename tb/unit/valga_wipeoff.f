tb/unit/valga_wipeoff_tb.sv
rtl/valga_prefix_adder.sv
rtl/valga_sram_32x512.sv
rtl/valga_capture.sv
rtl/valga_wipeoff.sv
model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/cells/sky130_fd_sc_hd__clkinv_8.v
tb/cells/sky130_fd_sc_hd__buf_8.v
