# Liberty model of the routed block at one corner, from VIEW_NETLIST and VIEW_SPEF into VIEW_LIB

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(VIEW_CORNER)
set library [file rootname [file tail $::env(VIEW_LIB)]]
set_thread_count $::env(VIEW_THREADS)

# Libraries
# One corner alone in the session: with several loaded, the fast model takes the slow corner's
# clock-to-output. The SRAMs have a typical view only, which serves at every corner.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# Design and parasitics
read_verilog $::env(VIEW_NETLIST)
link_design valga_acq
read_spef $::env(VIEW_SPEF)

# Constraints
# The hand-off constraints of one mode, without the port drivers, which the model would otherwise
# count into every arc. The library takes the file's name, so the models of both modes can be read
# together.
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $library -cell_name valga_acq $::env(VIEW_LIB)
