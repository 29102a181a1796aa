# Read-back of VIEW_SPEF on VIEW_NETLIST, at the corner VIEW_CORNER

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(VIEW_CORNER).lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design valga_acq

# Parasitics
# Every instance and net of the file must exist in the netlist, and the reader only warns otherwise.
sta::redirect_string_begin
read_spef $::env(VIEW_SPEF)
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
set faults [llength [regexp -all -inline -line {^Warning.*} $warnings]]

# Annotation
# A driver without parasitics fails only where its net has a load or an output port, since outputs
# left open (the SRAMs' unused read data, the unused half of each tie cell) have no wire to extract.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set open 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # A port's net carries its name in a Verilog netlist
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "unannotated driver not in the netlist: $name"
        incr faults
        continue
    }
    if {$net in {"" NULL}} {
        incr open
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set output [get_ports -quiet -filter "direction == output" [get_full_name $net]]
    if {[llength $loads] == 0 && $output eq ""} {
        incr open
        continue
    }
    puts "unannotated driver with loads: $name"
    incr faults
}
puts "[llength [get_nets *]] nets, $open open drivers without parasitics, $faults faults"
if {$faults > 0} {
    exit 1
}
