# Checks of the globally placed design in ODB_FILE, with the constraints in SDC_FILE

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_db $::env(ODB_FILE)

set faults {}

# Constraints that match nothing
# Every query in the SDC must find an object, so each one is wrapped while the file is read.
namespace eval ::placed_check {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::placed_check::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::placed_check::QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend faults "constraints: $message"
}
foreach query $queries {
    rename ::$query {}
    rename ::placed_check::$query ::$query
}

# Unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
if {[string trim $text] ne ""} {
    lappend faults "unconstrained endpoints\n$text"
}

# Macros
# Each SRAM must be fixed inside the core, on the manufacturing grid, in an orientation
# that is upright or mirrored, and clear of every other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
}
if {[llength $macros] != 7} {
    lappend faults "[llength $macros] macros found, 7 expected"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance sits on a supply net of its own kind, and each supply net is
# one connected grid. The cells are not yet legalized onto the rails, so the grid is checked alone.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 10} {
    lappend faults "[expr {$open - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply net $net: $message"
    }
}

# Verdict
foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
puts "placed design: constraints, macros and supplies pass"
