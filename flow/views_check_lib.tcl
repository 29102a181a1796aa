# Read-back of the Liberty model in VIEW_LIB against VIEW_CORNER and the ports of VIEW_NETLIST

set corner $::env(VIEW_CORNER)
set library [file rootname [file tail $::env(VIEW_LIB)]]
read_liberty $::env(VIEW_LIB)

# The library is named after its file, for example valga_acq_scan_ss_100C_1v60.
set faults {}
set cell [get_lib_cells -quiet $library/valga_acq]
if {$cell eq ""} {
    puts "no cell $library/valga_acq in $::env(VIEW_LIB)"
    exit 1
}

# Operating point
# The corner's name gives it, for example ff_n40C_1v95 for -40 C and 1.95 V.
regexp {_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths
set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
set voltage [expr {$volts + [scan $hundredths %d] / 100.0}]
set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file
set found none
regexp {nom_temperature : ([-0-9.]+);} $text -> found
if {![string is double -strict $found] || $found != $temperature} {
    lappend faults "temperature $found, not $temperature"
}
set found none
regexp {nom_voltage : ([0-9.]+);} $text -> found
if {![string is double -strict $found] || abs($found - $voltage) > 0.001} {
    lappend faults "voltage $found, not $voltage"
}

# Ports
# The model's bit ports must be exactly the netlist's ports.
set file [open $::env(VIEW_NETLIST)]
set netlist [read $file]
close $file
set ports {}
foreach {-> range name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);} $netlist] {
    if {$range eq ""} {
        lappend ports $name
    } else {
        for {set bit 0} {$bit <= $range} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
set model {}
foreach pin [get_lib_pins -quiet $library/valga_acq/*] {
    if {![$pin is_bus]} {
        lappend model [get_name $pin]
    }
}
if {[lsort $model] ne [lsort $ports]} {
    lappend faults "ports differ from the netlist's: [llength $model] against [llength $ports]"
}

# Arcs
# Each clock needs its insertion delay, and some setup, hold and clock-to-output arc.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set clock [expr {$from eq "NULL" ? [[$arc_set to] name] : [$from name]}]
    dict lappend arcs $clock [$arc_set role]
}
foreach clock {core_clk host_clk} {
    set roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
    foreach role {"max clock tree path" "min clock tree path" setup hold "Reg Clk to Q"} {
        if {$role ni $roles} {
            lappend faults "$clock: no $role arc"
        }
    }
}
set silent {}
foreach port $ports {
    set found 0
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {[[$arc_set to] name] eq $port || ($from ne "NULL" && [$from name] eq $port)} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend silent $port
    }
}

puts "$library: $temperature C, $voltage V, [llength $model] ports, [llength [$cell timing_arc_sets]] arc sets"
puts "ports without arcs: [llength $silent] ([join $silent { }])"
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
