tb/unit/valga_fft_tb.sv
rtl/valga_prefix_adder.sv
rtl/valga_sram_8x1024.sv
rtl/valga_sram_32x512.sv
rtl/valga_sram_32x256.sv
rtl/valga_fft_counter.sv
rtl/valga_fft_ring_address.sv
rtl/valga_fft_delay_line.sv
rtl/valga_fft_bf1.sv
rtl/valga_fft_bf2.sv
rtl/valga_fft_booth.sv
rtl/valga_fft_csa_tree.sv
rtl/valga_fft_twiddle_table.sv
rtl/valga_fft_twiddle_rom.sv
rtl/valga_fft_twiddle.sv
rtl/valga_fft.sv
model/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v
model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/cells/sky130_fd_sc_hd__clkinv_8.v
tb/cells/sky130_fd_sc_hd__buf_8.v
