# Clock check on the extracted draft of the result, and the trim where routing has raised the fast
# corner's share

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_DB]
read_parasitics {}
set block [ord::get_db_block]
set start_cells [read_cells [abort_env ABORT_CELLS]]
set lines [list "Clock of the extracted draft of [abort_env ABORT_DB]" ""]

set summary [clock_summary [clock_data]]
lappend lines {*}[clock_lines $summary]
set resized {}
set removed {}
set rerouted {}
set neighbours {}
if {[dict get $summary core_clk $::abort_fast share] <= [dict get $summary core_clk $::abort_slow share]} {
  lappend lines "no trim: the fast corner's share is not above the slow corner's"
} else {
  set resized [release_trim]
  foreach cell $resized {
    lappend lines "trim: [join $cell {  }]"
  }
  lappend lines {*}[clock_lines [clock_summary [clock_data]]]
}

if {[llength $resized]} {
  # Fillers make way for a cell that grew, and the resized cells keep their places
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers
  set cells [lmap cell $resized {$block findInst [lindex $cell 0]}]
  legalize [lmap cell $resized {lindex $cell 0}]
  foreach inst $cells {
    lassign [dict get $start_cells [$inst getName]] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      utl::error FLW 847 "Trimmed cell [$inst getName] had to move."
    }
  }

  # Nets of the resized cells are routed again, on their new pin shapes
  source [file join $::abort_flow pre_global_route.tcl]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend rerouted [[$iterm getNet] getName]
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  route_again $rerouted
  set wires [wire_signatures]
  lappend rerouted {*}[route_detail [abort_env ABORT_DRC]]
  set diodes [repair_antenna_rounds [abort_env ABORT_DRC]]
  set neighbours [lmap name [changed_wires $wires] {expr {$name in $rerouted ? [continue] : $name}}]
  check_route_violations [abort_env ABORT_DRC]
  lassign [restore_fillers $fillers $cells FILLER_TRIM_] kept removed added
  lappend lines "[llength $rerouted] nets routed again, $diodes antenna diodes added, [llength $removed] fillers removed"
  write_db [abort_env ABORT_OUTPUT]
}

write_record [abort_env ABORT_RECORD] [dict create resized $resized fillers_removed $removed rerouted $rerouted \
  neighbours $neighbours]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
