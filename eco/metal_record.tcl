# Record of the metal-only ECO: the final layout on its own extracted parasitics against the start

source [file join [file dirname [info script]] metal_common.tcl]

load_layout [abort_env ABORT_FINAL]
read_parasitics {}
set block [ord::get_db_block]
set start [read_record [abort_env ABORT_START_RECORD]]
set connect [read_record [abort_env METAL_CONNECT_RECORD]]
set route [read_record [abort_env METAL_ROUTE_RECORD]]

set before [dict get $start figures]
set after [slack_figures]
set pins [clock_data]
set summary [clock_summary $pins]
set start_clock [dict get $start clock]

# Cells against the start, fill included: name, master, x, y, orientation
set start_cells [dict create]
foreach path [list [abort_env ABORT_CELLS] [abort_env ABORT_FILLERS]] {
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set start_cells [lindex $line 0] [lrange $line 1 4]
  }
  close $handle
}
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $added])}]

# Spares: used ones by master and cluster, the others with every input on its tie
set used [dict create]
foreach name [dict get $connect spares] {
  dict set used $name 1
}
set by_master [dict create]
set by_cluster [dict create]
set left 0
set untied {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_(.+)$} $name -> cluster kind] || $kind eq "tie"} {
    continue
  }
  if {[dict exists $used $name]} {
    dict incr by_master $kind
    dict incr by_cluster $cluster
    continue
  }
  incr left
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![regexp {^spare_[0-9]+_(lo|hi)$} [[$iterm getNet] getName]])} {
      lappend untied [$iterm getName]
    }
  }
}

# Start cells whose outputs lost every load, against those of the start
set loadless [open_output_cells]
set start_loadless [dict get $connect start_loadless]
set newly_loadless [lmap name $loadless {expr {$name in $start_loadless ? [continue] : $name}}]

set rerouted [dict get $route rerouted]
set neighbours [dict get $route neighbours]
set lines [list "Metal-only ECO of [$block getName]: [dict size $used] spares used, $left left;\
  [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved;\
  [llength $rerouted] nets routed again, [llength $neighbours] more changed by the router" ""]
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
# A layout whose own clock check measures slew at other pins than this record may instead hold the
# worst clock-pin slew to its start's (METAL_CLOCK_SLEW=start), since a metal change leaves the tree.
set slow [dict get $summary core_clk $::abort_slow]
set fast [dict get $summary core_clk $::abort_fast]
set slew_limit $::abort_clock_slew_limit
set slew_message "clock-pin slew at typical of 150 ps or more"
if {[info exists ::env(METAL_CLOCK_SLEW)] && $::env(METAL_CLOCK_SLEW) eq "start"} {
  set slew_limit [expr {[lindex [dict get $start_clock slew] 0] + 0.0005}]
  set slew_message "clock-pin slew at typical above the start's"
}
foreach {bad message} [list \
    [expr {[dict get $after setup $::abort_slow] < [abort_env METAL_SETUP_TARGET]}] "setup slack at ss under [abort_env METAL_SETUP_TARGET] ns" \
    [expr {[dict get $after hold $::abort_fast] < 0}] "hold missed at ff" \
    [expr {[dict get $after hold_share] > 1.0}] "hold buffers over 1% of the cell area" \
    [expr {[dict get $slow mean] > 3.7}] "insertion over 3.7 ns" \
    [expr {[dict get $slow skew] > 0.35}] "skew over 0.35 ns" \
    [expr {[dict get $fast share] > [dict get $slow share]}] "fast corner's skew share above the slow corner's" \
    [expr {[lindex [dict get $summary slew] 0] >= $slew_limit}] $slew_message \
    [expr {[llength $added] > 0}] "[llength $added] cells added" \
    [expr {$removed > 0}] "$removed cells removed" \
    [expr {[llength $resized] > 0}] "[llength $resized] cells resized" \
    [expr {[llength $moved] > 0}] "[llength $moved] cells moved" \
    [expr {[llength $untied] > 0}] "[llength $untied] inputs of unused spares off their ties" \
    [expr {[dict get $route antennas] > 0}] "antenna violations"] {
  if {$bad} {
    lappend failures $message
  }
}

lappend lines "" "Spares used: [dict size $used], left: $left"
foreach kind [lsort [dict keys $by_master]] {
  lappend lines [format "  %-12s %3d" $kind [dict get $by_master $kind]]
}
lappend lines "Spares used by cluster: [join [lmap cluster [lsort -integer [dict keys $by_cluster]] {format %d:%d $cluster [dict get $by_cluster $cluster]}] {, }]"
lappend lines "Inputs of unused spares off their ties: [llength $untied]"
lappend lines "Start cells left with every output open: [llength $newly_loadless] ([llength $start_loadless] were so in the start)"
foreach name $newly_loadless {
  lappend lines "  $name"
}

lappend lines "" "Clock sinks added: [llength [dict get $connect clock_sinks]]"
foreach sink [dict get $connect clock_sinks] {
  set name [dict get $sink spare]/CLK
  if {![dict exists $pins $name]} {
    lappend failures "new sink $name has no clock"
    lappend lines "  $name ([dict get $sink register]) on [dict get $sink leaf], no clock arrival"
    continue
  }
  lappend lines [format "  %s (%s) on %s, ss %.3f ns, ff %.3f ns, slew %.1f ps" $name [dict get $sink register] \
    [dict get $sink leaf] [dict get $pins $name arrival $::abort_slow] [dict get $pins $name arrival $::abort_fast] \
    [expr {1000 * [dict get $pins $name slew]}]]
}
lappend lines "Scan insertions: [llength [dict get $connect scan]]"
foreach insertion [dict get $connect scan] {
  lappend lines "  [dict get $insertion spare] ([dict get $insertion register]) ahead of [dict get $insertion before]"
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
  utl::error FLW 864 "The metal-only ECO misses: [join $failures {; }]."
}
