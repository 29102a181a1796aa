# Clock check of the placed ECO, the trim where the fast corner's share has risen, and repair of the
# new nets with new cells

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_DB]
set block [ord::get_db_block]
set start [read_record [abort_env ABORT_START_RECORD]]
set place [read_record [abort_env ABORT_PLACE_RECORD]]
set start_cells [read_cells [abort_env ABORT_CELLS]]
set changed [dict get $place changed]
set lines [list "Clock and repair of [abort_env ABORT_DB]" ""]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join $::abort_flow pre_global_route.tcl]

# Timing on global routes
# Changed and new nets lose their wires and are routed globally; every other net keeps sign-off's
# parasitics of the start.
proc route_changed {changed} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_parasitics $changed
}
route_changed $changed

proc clock_check {label} {
  set pins [clock_data]
  set summary [clock_summary $pins]
  lappend ::lines "$label:" {*}[lmap line [clock_lines $summary] {string cat "  " $line}]
  foreach sink [dict get $::place clock_sinks] {
    set name [dict get $sink register]/CLK
    if {[dict exists $pins $name]} {
      set pin [dict get $pins $name]
      lappend ::lines [format "  new sink %-40s ss %.3f ns, ff %.3f ns, slew %.1f ps" $name \
        [dict get $pin arrival $::abort_slow] [dict get $pin arrival $::abort_fast] [expr {1000 * [dict get $pin slew]}]]
    } else {
      lappend ::lines "  new sink $name has no clock arrival"
    }
  }
  return $summary
}
set placed_clock [clock_check "Clock on global routes, as placed"]

# Trim
# Where the fast corner's skew has become a larger share of its insertion than the slow corner's,
# the size-only trim of release 1.2 runs on these parasitics.
proc share {summary corner} {
  return [dict get $summary core_clk $corner share]
}
set resized {}
set clock_after $placed_clock
if {[share $placed_clock $::abort_fast] > [share $placed_clock $::abort_slow]} {
  set resized [release_trim]
  foreach cell $resized {
    lappend lines "trim: [join $cell {  }]"
  }
  set clock_after [clock_check "Clock on global routes, after the trim"]
} else {
  lappend lines "no trim: the fast corner's share is not above the slow corner's"
}

# Repair
# Start cells and the nets that the ECO has not changed are kept, so that slew, setup and hold are
# repaired on the new and changed nets with new cells alone. Setup keeps 30 ps over the target of
# +1.088 ns, and hold 50 ps at every end. Spare flops are kept here too, and freed again after.
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
# Repair also shifts cells beside its buffers, which dont_touch does not stop, so start cells and
# spares are locked until the new cells are legal.
set kept_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match spare_* $name]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_set [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set before [slack_figures]
set known [dict create]
foreach net [$block getNets] {
  dict set known [$net getName] 1
}

set_dont_use [abort_env ABORT_DONT_USE]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [abort_env ABORT_SETUP_MARGIN] -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin [abort_env ABORT_HOLD_MARGIN] -skip_cell_moves -skip_placing_again

set hold [hold_share]
if {$hold >= 1.0} {
  utl::error FLW 831 "Hold buffers take [format %.2f $hold]% of the cell area, where 1% is the limit."
}

# New cells find legal sites, and a tree cell that the trim made larger may give way only if it
# overlaps, which the route stage then reports as a start cell moved
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match spare_* $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend movable $name
  }
}
foreach cell $resized {
  [$block findInst [lindex $cell 0]] setPlacementStatus PLACED
}
legalize [concat $movable [lmap cell $resized {lindex $cell 0}]]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that repair made have no wires either, and it changed no other net
set repaired {}
foreach net [$block getNets] {
  if {![dict exists $known [$net getName]]} {
    lappend repaired [$net getName]
  }
}
set changed [concat $changed $repaired]
global_route -end_incremental
estimate_parasitics -global_routing
read_parasitics $changed

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

set after [slack_figures]
set added {}
foreach name $movable {
  if {[lsearch -exact [dict get $place new_cells] $name] < 0} {
    lappend added [list $name [[[$block findInst $name] getMaster] getName]]
  }
}
lappend lines "" "Repair: [llength $added] cells added, [llength $repaired] nets made" \
  [format "%-32s %9s %9s" "" before after]
foreach check {setup hold} {
  foreach corner [list $::abort_slow $::abort_fast] {
    lappend lines [format "%-32s %9.3f %9.3f" "$check slack $corner (ns)" [dict get $before $check $corner] [dict get $after $check $corner]]
  }
}
foreach {figure label} {setup_ends "setup violations" hold_ends "hold violations" slew "slew violations"
                        capacitance "capacitance violations" fanout "fanout violations"} {
  lappend lines [format "%-32s %9d %9d" $label [dict get $before $figure] [dict get $after $figure]]
}
lappend lines [format "%-32s %9.2f %9.2f" "hold buffers (% of cell area)" [dict get $before hold_share] [dict get $after hold_share]]
set repaired_clock [clock_check "Clock on global routes, after repair"]

set windows [dict get $start windows]
lappend lines {*}[density_lines 50 $windows]

write_db [abort_env ABORT_OUTPUT]
write_record [abort_env ABORT_RECORD] [dict create changed $changed resized $resized repair_added $added \
  before $before after $after placed_clock $placed_clock trimmed_clock $clock_after clock $repaired_clock]

lappend lines {*}[congestion_lines [file rootname [abort_env ABORT_REPORT]].congestion.rpt $windows]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
