tb/unit/valga_regs_tb.sv
rtl/valga_sync.sv
rtl/valga_reset_sync.sv
rtl/valga_regs.sv
