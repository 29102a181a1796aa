# Synthesis at the slow corner: gatesyn tools/synth.tcl out=DIR sdc=FILE dont_use=FILE threads=N rtl=FILES [boxes=FILES]

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: cannot read the word '$word'"
    }
    set option($key) $value
}
foreach key {out sdc dont_use threads rtl} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
if {![info exists option(boxes)]} { set option(boxes) {} }

set top valga_acq
set out $option(out)
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count $option(threads)

# Libraries
# The cell library goes first because it sets the units. The SRAMs have a typical view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# Wires from the technology, not from a wire-load model
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Approved cell subset
set file [open $option(dont_use)]
set barred [split [string trim [read $file]] "\n"]
close $file
if {[llength $barred] == 0} { error "synth.tcl: the don't-use list $option(dont_use) is empty" }
set_dont_use $barred

# Registers as written
# Sign-off compares the layout with the RTL register by register, so no register may be merged,
# dropped for a constant start or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# Units that are not written yet come as port-only modules and stay black boxes.
read_rtl -top $top {*}$option(rtl)
foreach box $option(boxes) {
    read_rtl -blackbox [file rootname [file tail $box]] $box
}
link_design $top

# Instantiated cells
# Clock gates and the x8 inverters at the SRAM address pins stay exactly as placed in the RTL.
set kept {}
foreach cell [get_cells -hierarchical -quiet {*.u_cell *.u_inv}] {
    if {[get_property $cell ref_name] in {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkinv_8}} {
        lappend kept $cell
    }
}
if {[llength $kept] == 0} { error "synth.tcl: no clock gate or SRAM address inverter found" }
set_dont_touch $kept

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(sdc)

# Clock gates on the register file's copies
# The configuration registers and the held command load only on a host write. Synthesis gates them
# with their own write enables, and leaves each gate's test enable tied low for the flow's scan step
# to join to test_mode. The slot ring and the core's copies, which the search gates' branches clock,
# get their gates from the clock script instead.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 {u_regs.first_q* u_regs.count_q* u_regs.start_q* u_regs.hold_*}

# Build
# gatesyn has no setting for the adder form. Sums written with + get a carry network as wide as the
# period asks for, and the prefix adders written out in the RTL keep their structure.
synthesize -effort high -stages $out/stages
write_hints $out/hints

# Results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# Summary
set cells [get_cells -hierarchical *]
set logic 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || [string match *__conb_* $master]} continue
    incr logic
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "logic_cells $logic"
puts $summary "dont_touch [llength $kept]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
close $summary
