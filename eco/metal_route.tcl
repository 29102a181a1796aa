# Detailed routing of the changed nets on met1 to met4, with no cell added, removed or moved

source [file join [file dirname [info script]] metal_common.tcl]

load_layout [abort_env ABORT_DB] 0
set block [ord::get_db_block]
set connect [read_record [abort_env METAL_CONNECT_RECORD]]
set lines [list "Routing of [abort_env ABORT_DB]" ""]
source [file join $::abort_flow pre_global_route.tcl]

# Cells of the start, fill included, one line each: name, master, x, y, orientation
set start_cells [dict create]
foreach path [list [abort_env ABORT_CELLS] [abort_env ABORT_FILLERS]] {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set start_cells [lindex $line 0] [lrange $line 1 4]
  }
  close $handle
}

# The changed nets have global routes since the connect stage. The router's antenna repair would add
# diodes, which a metal-only change cannot, so it stays off and antennas are mended by routing the
# net again with its long runs lifted to a higher layer.
set reroute [dict get $connect changed]
set wires [wire_signatures]
set extra [route_detail [abort_env ABORT_DRC]]
lappend reroute {*}$extra
set antennas [check_antennas]
lappend lines "[llength $reroute] nets routed, [llength $extra] of them for pins without access; $antennas antenna violations"
if {$antennas > 0} {
  utl::error FLW 861 "$antennas antenna violations after routing; a metal-only change must mend them by layer."
}
check_route_violations [abort_env ABORT_DRC]
set neighbours [lmap name [changed_wires $wires] {expr {$name in $reroute ? [continue] : $name}}]
lappend lines "[llength $neighbours] other nets changed by the router"

# Every start cell, fill included, keeps master, place and orientation, and none is added
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start_cells $name]} {
    utl::error FLW 862 "Cell $name was added."
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 863 "[llength $changed_cells] cells changed and [expr {[dict size $start_cells] - [llength [$block getInsts]]}]\
    removed, for example [lindex $changed_cells 0]."
}
lappend lines "cells: [dict size $start_cells] as in the start, fill included"

write_db [abort_env ABORT_OUTPUT]
write_record [abort_env ABORT_RECORD] [dict create rerouted [lsort -unique $reroute] neighbours [lsort $neighbours] \
  antennas $antennas]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
