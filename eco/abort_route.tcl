# Routing of the changed nets, antennas, and the fill put back

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_DB] 0
set block [ord::get_db_block]
set clock_record [read_record [abort_env ABORT_CLOCK_RECORD]]
set start_cells [read_cells [abort_env ABORT_CELLS]]
set lines [list "Routing of [abort_env ABORT_DB]" ""]
source [file join $::abort_flow pre_global_route.tcl]

# Nets to route
# The changed nets have no wires since the clock stage. Cells that the trim resized have other pin
# shapes, so their nets are routed again too.
set reroute [dict create]
foreach name [dict get $clock_record changed] {
  dict set reroute $name 1
}
foreach cell [dict get $clock_record resized] {
  foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}

# The global router's own antenna repair may add a cell too, so every cell that routing adds counts
set cells_before [llength [$block getInsts]]
route_again [dict keys $reroute]

# Detailed routing
# The router may also change the wires of nets beside the routed ones, which are listed apart.
set wires [wire_signatures]
set extra [route_detail [abort_env ABORT_DRC]]
foreach net $extra {
  dict set reroute $net 1
}
repair_antenna_rounds [abort_env ABORT_DRC]
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
set neighbours [lmap name [changed_wires $wires] {expr {[dict exists $reroute $name] ? [continue] : $name}}]
lappend lines "[dict size $reroute] nets routed again, [llength $neighbours] other nets changed by the router,\
  $diodes antenna cells added"

check_route_violations [abort_env ABORT_DRC]

# Fill
# Each filler of the start goes back, under its own name, where no new cell overlaps it, and the gaps
# that are left get fillers of their own.
set trimmed [dict create]
foreach cell [dict get $clock_record resized] {
  dict set trimmed [lindex $cell 0] 1
}
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [dict exists $trimmed [$inst getName]]} {
    lappend taken $inst
  }
}
set fillers {}
set handle [open [abort_env ABORT_FILLERS]]
while {[gets $handle line] >= 0} {
  lappend fillers [lrange $line 0 4]
}
close $handle
lassign [restore_fillers $fillers $taken FILLER_ECO_] kept removed added
lappend lines "fill: $kept fillers of the start kept, [llength $removed] removed where new cells stand, $added added in the gaps"

# Start cells stay where they were, and only the trim resizes them
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName] && ![dict exists $trimmed $name]} {
      lappend resized $name
    }
  }
}
if {[llength $moved] || [llength $resized]} {
  utl::error FLW 846 "[llength $moved] start cells moved and [llength $resized] resized outside the trim,\
    for example [lindex [concat $moved $resized] 0]."
}

write_db [abort_env ABORT_OUTPUT]
write_record [abort_env ABORT_RECORD] [dict create rerouted [lsort [dict keys $reroute]] neighbours [lsort $neighbours] \
  fillers_removed $removed fillers_added $added diodes $diodes]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
