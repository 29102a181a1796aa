# Parasitics of the routed block at one RC corner, from LAYOUT_DEF into VIEW_SPEF

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(VIEW_THREADS)

# Libraries
# The kit's technology LEF of the same corner gives the via resistances, which the platform's copy
# and the extraction rules lack.
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$::env(RC_CORNER).tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Extraction
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC_CORNER).calibre
write_spef $::env(VIEW_SPEF)
