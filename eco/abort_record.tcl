# Record of the abort ECO: the final layout on its own extracted parasitics against the start

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_FINAL]
read_parasitics {}
set block [ord::get_db_block]
set start [read_record [abort_env ABORT_START_RECORD]]
set place [read_record [abort_env ABORT_PLACE_RECORD]]
set clock_record [read_record [abort_env ABORT_CLOCK_RECORD]]
set route [read_record [abort_env ABORT_ROUTE_RECORD]]
set trim [read_record [abort_env ABORT_TRIM_RECORD]]
set rerouted [lsort -unique [concat [dict get $route rerouted] [dict get $trim rerouted]]]
set neighbours [lsort -unique [concat [dict get $route neighbours] [dict get $trim neighbours]]]
set start_cells [read_cells [abort_env ABORT_CELLS]]

set before [dict get $start figures]
set after [slack_figures]
set pins [clock_data]
set summary [clock_summary $pins]
set start_clock [dict get $start clock]

# Changes against the start
set added [dict create]
set added_count 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] old_master x y
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
    if {$old_master ne $master} {
      lappend resized [list $name $old_master $master]
    }
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict incr added $master
    incr added_count
  }
}
set removed [dict get $place removed]
set spares [llength [dict get $place spares]]
set patch_cells [llength [dict get $place new_cells]]
set repair_cells [llength [dict get $clock_record repair_added]]

set lines [list "Abort ECO of [$block getName]: $patch_cells cells added by the patch, $repair_cells by repair,\
  $spares spares, [dict get $route diodes] antenna cells; [llength $resized] resized, [llength $removed] removed,\
  [llength $moved] moved; [llength $rerouted] nets routed again, [llength $neighbours] more changed by the router" ""]
lappend lines [format "%-40s %9s %9s" "" start ECO]
set failures {}
foreach check {setup hold} {
  foreach corner [list $::abort_slow $::abort_fast] {
    lappend lines [format "%-40s %9.3f %9.3f" "$check slack $corner (ns)" [dict get $before $check $corner] [dict get $after $check $corner]]
  }
}
foreach {figure label} {setup_ends "setup violations" hold_ends "hold violations" slew "slew violations"
                        capacitance "capacitance violations" fanout "fanout violations"} {
  lappend lines [format "%-40s %9d %9d" $label [dict get $before $figure] [dict get $after $figure]]
  if {[dict get $after $figure] > 0} {
    lappend failures "$label: [dict get $after $figure]"
  }
}
lappend lines [format "%-40s %9.2f %9.2f" "hold buffers (% of cell area)" [dict get $before hold_share] [dict get $after hold_share]]
foreach corner [list $::abort_slow $::abort_fast] {
  foreach {figure label scale unit} {mean insertion 1 ns skew skew 1 ns share share 100 %} {
    lappend lines [format "%-40s %9.3f %9.3f" "core_clk $label $corner ($unit)" \
      [expr {$scale * [dict get $start_clock core_clk $corner $figure]}] [expr {$scale * [dict get $summary core_clk $corner $figure]}]]
  }
}
lappend lines [format "%-40s %9.1f %9.1f" "worst clock-pin slew, typical (ps)" \
  [expr {1000 * [lindex [dict get $start_clock slew] 0]}] [expr {1000 * [lindex [dict get $summary slew] 0]}]]
lappend lines "  worst pin after: [lindex [dict get $summary slew] 1]"

# Targets of the ECO
set slow [dict get $summary core_clk $::abort_slow]
set fast [dict get $summary core_clk $::abort_fast]
foreach {bad message} [list \
    [expr {[dict get $after setup $::abort_slow] < [abort_env ABORT_SETUP_TARGET]}] "setup slack at ss under [abort_env ABORT_SETUP_TARGET] ns" \
    [expr {[dict get $after hold $::abort_fast] < 0}] "hold missed at ff" \
    [expr {[dict get $after hold_share] >= 1.0}] "hold buffers at 1% of the cell area or more" \
    [expr {[dict get $slow mean] > 3.7}] "insertion over 3.7 ns" \
    [expr {[dict get $slow skew] > 0.35}] "skew over 0.35 ns" \
    [expr {[dict get $fast share] > [dict get $slow share]}] "fast corner's skew share above the slow corner's" \
    [expr {[lindex [dict get $summary slew] 0] >= $::abort_clock_slew_limit}] "clock-pin slew at typical of 150 ps or more" \
    [expr {[llength $moved] > 0}] "[llength $moved] start cells moved"] {
  if {$bad} {
    lappend failures $message
  }
}

# New clock sinks
lappend lines "" "Clock sinks added: [llength [dict get $place clock_sinks]]"
foreach sink [dict get $place clock_sinks] {
  set name [dict get $sink register]/CLK
  set arrival [expr {[dict exists $pins $name] ? [format "ss %.3f ns, ff %.3f ns, slew %.1f ps" \
    [dict get $pins $name arrival $::abort_slow] [dict get $pins $name arrival $::abort_fast] \
    [expr {1000 * [dict get $pins $name slew]}]] : "no clock arrival"}]
  set note [expr {[dict get $sink qualified] ? "" : ", no leaf of its branch qualified"}]
  lappend lines "  [dict get $sink register] on [dict get $sink leaf] ($arrival$note)"
  if {![dict exists $pins $name]} {
    lappend failures "new register [dict get $sink register] has no clock"
  }
}
lappend lines "Scan insertions: [llength [dict get $place scan]]"
foreach insertion [dict get $place scan] {
  lappend lines "  [dict get $insertion register] in chain [dict get $insertion chain] ahead of [dict get $insertion before]"
}

# Cells
lappend lines "" "Cells added, by master: $added_count"
foreach master [lsort [dict keys $added]] {
  lappend lines [format "  %-36s %6d" $master [dict get $added $master]]
}
lappend lines "Cells resized (the trim before detailed routing: [llength [dict get $clock_record resized]],\
  on the extracted draft: [llength [dict get $trim resized]]): [llength $resized]"
foreach cell $resized {
  lappend lines "  [join $cell {  }]"
}
lappend lines "Start cells removed by the patch: [llength $removed]"
foreach cell $removed {
  lappend lines "  [join $cell {  }]"
}
# Fillers of the start alone, which the trim's own fillers and those of the route are not
set fillers [dict get $route fillers_removed]
foreach cell [dict get $trim fillers_removed] {
  if {[regexp {^FILLER_[0-9]+_[0-9]+$} [lindex $cell 0]]} {
    lappend fillers $cell
  }
}
set patterns [dict create]
foreach cell $fillers {
  dict incr patterns "[regsub {[0-9]+_[0-9]+$} [lindex $cell 0] *] [lindex $cell 1]"
}
lappend lines "Start fillers removed where new cells stand: [llength $fillers], [dict get $route fillers_added] added in the gaps"
dict for {pattern count} $patterns {
  lappend lines [format "  %-40s %6d" $pattern $count]
}
lappend lines "Cells moved: [llength $moved]"
foreach name $moved {
  lappend lines "  $name"
}
lappend lines "Nets routed again: [llength $rerouted]"
foreach name $rerouted {
  lappend lines "  $name"
}
lappend lines "Nets beside them whose wires the router changed: [llength $neighbours]"
foreach name $neighbours {
  lappend lines "  $name"
}

if {[llength $failures]} {
  lappend lines "" {*}[lmap failure $failures {string cat "FAIL: " $failure}] "ECO RECORD FAIL"
} else {
  lappend lines "" "ECO RECORD PASS"
}
write_lines [abort_env ABORT_REPORT] $lines

puts [join [lrange $lines 0 30] \n]
if {[llength $failures]} {
  utl::error FLW 850 "The ECO misses: [join $failures {; }]."
}
