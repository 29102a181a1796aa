# Abstract LEF and netlist of the routed block, from LAYOUT_DEF into VIEW_LEF and VIEW_NETLIST

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(VIEW_THREADS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Abstract
# Every layer in use is closed over the whole block. The pins lie on the die edge, so the top's
# router reaches them from outside.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Netlist without supplies
# Only cells without a signal pin (fill, taps) are left out. The antenna diodes stay, so that the
# netlist holds every instance that the parasitics name.
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master getName] in $physical} continue
    set types [lmap term [$master getMTerms] {$term getSigType}]
    if {[lsearch -not -regexp $types {^(POWER|GROUND)$}] < 0} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
