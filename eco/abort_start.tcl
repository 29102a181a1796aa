# Figures of the start layout that the ECO is judged against, and its clock leaves

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_START]
read_parasitics {}
set block [ord::get_db_block]

set figures [slack_figures]
set pins [clock_data]
set summary [clock_summary $pins]

# Leaves
# Each net that drives register clock pins: its sinks' places, its worst slew at typical, the corner
# extremes that it holds, and its branch.
set extremes [dict create]
foreach clock {core_clk host_clk} {
  foreach corner [list $::abort_slow $::abort_fast] {
    if {[dict exists $summary $clock $corner]} {
      foreach end {earliest_pin latest_pin} {
        dict lappend extremes [dict get $pins [dict get $summary $clock $corner $end] net] "$corner [lindex [split $end _] 0]"
      }
    }
  }
}
set leaves [dict create]
dict for {name pin} $pins {
  if {[dict get $pin kind] ne "register"} {
    continue
  }
  set net [dict get $pin net]
  if {![dict exists $leaves $net]} {
    set db_net [$block findNet $net]
    dict set leaves $net [dict create clock [dict get $pin clock] branch [clock_branch $db_net] slew 0.0 points {} \
      extremes [expr {[dict exists $extremes $net] ? [dict get $extremes $net] : {}}]]
  }
  set slew [expr {max([dict get $leaves $net slew], [dict get $pin slew])}]
  dict set leaves $net slew $slew
  lassign [[$block findITerm $name] getAvgXY] found x y
  dict set leaves $net points [concat [dict get $leaves $net points] [list [list [microns $x] [microns $y]]]]
}

# Cells and fill of the start
# Fill is removed by the ECO and put back where no new cell stands, under its own name.
set cells [open [abort_env ABORT_CELLS] w]
set fill [open [abort_env ABORT_FILLERS] w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set line [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst isDoNotTouch] [$inst getPlacementStatus]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $fill $line
  } else {
    puts $cells $line
  }
}
close $cells
close $fill

set windows [report_windows]
set lines [list "Start layout [abort_env ABORT_START]" ""]
foreach corner [list $::abort_slow $::abort_fast] {
  lappend lines [format "setup slack %-13s %8.3f ns    hold slack %8.3f ns" $corner \
    [dict get $figures setup $corner] [dict get $figures hold $corner]]
}
lappend lines [format "hold buffers %.2f %% of the cell area" [dict get $figures hold_share]]
lappend lines {*}[clock_lines $summary]
lappend lines "[dict size $leaves] leaf nets; extremes held by [join [dict keys $extremes] {, }]"
lappend lines {*}[density_lines 50 $windows]
write_record [abort_env ABORT_RECORD] [dict create figures $figures clock $summary leaves $leaves windows $windows]

lappend lines {*}[congestion_lines [file rootname [abort_env ABORT_REPORT]].congestion.rpt $windows]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
