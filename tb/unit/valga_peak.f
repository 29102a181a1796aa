tb/unit/valga_peak_tb.sv
rtl/valga_prefix_adder.sv
rtl/valga_peak.sv
rtl/valga_greater.sv
