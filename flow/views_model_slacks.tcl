# Slack at every port of the Liberty model VIEW_LIB at VIEW_CORNER, under the hand-off constraints
# VIEW_SDC with the reference pins' arrivals from VIEW_REFERENCES, into VIEW_SLACKS

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(VIEW_CORNER)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEW_LIB)

# Top level around the model
# The netlist's port declarations give the buses, and every port passes straight through.
set file [open $::env(VIEW_NETLIST)]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:0\]\s+)?\w+;} $netlist]
set names [lmap declaration $declarations {lindex [regexp -inline {(\w+);} $declaration] 1}]
# The wrapper and its constraints are named after VIEW_SLACKS, so that corners and modes built at the
# same time keep their own.
set wrapper [file rootname $::env(VIEW_SLACKS)].top.v
set file [open $wrapper w]
puts $file "module model_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  valga_acq u_acq ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top

# Reference pins
# A port delay against an inner register's clock pin becomes one against the clock port, moved by
# that pin's arrival as the netlist measured it, late for -max and early for -min: an input's later
# and an output's earlier. The timer counts a reference pin so, without common-path credit.
set file [open $::env(VIEW_REFERENCES)]
foreach line [split [read $file] \n] {
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)$} $line -> pin clock early late]} {
        set arrival($pin,min) $early
        set arrival($pin,max) $late
    }
}
close $file

# Constraints
# The derates of the SRAMs name cells inside the model, which has them in its arcs already, and
# the design is the top level here.
set file [open $::env(VIEW_SDC)]
set commands [split [regsub -all {\\\n} [read $file] ""] \n]
close $file
set constraints [file rootname $::env(VIEW_SLACKS)].top.sdc
set file [open $constraints w]
foreach command $commands {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) (-min |-max )?-add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$} \
             $command -> kind value clock side pin ports]} {
        set sides [expr {$side eq "" ? {min max} : [string trim [string trimleft $side -]]}]
        foreach side $sides {
            if {![info exists arrival($pin,$side)]} {
                error "no arrival of the reference pin $pin in $::env(VIEW_REFERENCES)"
            }
            if {$kind eq "set_input_delay"} {
                set shifted [expr {$value + $arrival($pin,$side)}]
            } else {
                set shifted [expr {$value - $arrival($pin,$side)}]
            }
            puts $file "$kind $shifted $clock -$side -add_delay $ports"
        }
    } elseif {[regexp {get_lib_cells|get_pins|get_cells|^current_design} $command]} {
        continue
    } else {
        puts $file $command
    }
}
close $file
read_sdc $constraints

source [file join [file dirname [info script]] views_port_slack.tcl]

set lines {}
foreach port [get_ports *] {
    lappend lines "port [get_full_name $port] [port_slack $port max] [port_slack $port min]"
}
set file [open $::env(VIEW_SLACKS) w]
puts $file "# $::env(VIEW_LIB) at $corner"
puts $file "messages 0"
puts $file [join [lsort $lines] \n]
close $file
puts "$::env(VIEW_SLACKS): [llength $lines] ports"
