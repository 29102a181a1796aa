# Metal-only netlist patch on release 1.3's final layout: spares connected, clocked and stitched,
# changed nets routed globally and timed

source [file join [file dirname [info script]] metal_common.tcl]

load_layout [abort_env ABORT_START]
set block [ord::get_db_block]
set start [read_record [abort_env ABORT_START_RECORD]]
set leaves [dict get $start leaves]
set lines [list "Metal-only patch [abort_env METAL_PATCH] on [abort_env ABORT_START]" ""]

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start_loadless [open_output_cells]

# Connections of the patch
source [abort_env METAL_PATCH]
foreach name {metal_patch_flops metal_patch_spares metal_patch_nets metal_patch_touched} {
  if {![info exists ::$name]} {
    utl::error FLW 850 "The metal patch sets no ::$name."
  }
}
foreach name $::metal_patch_spares {
  if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
    utl::error FLW 851 "Patch cell $name is no spare of the start."
  }
}
lappend lines "[llength $::metal_patch_spares] spares taken, [dict size $::metal_patch_flops] of them registers,\
  [llength $::metal_patch_nets] new nets"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A tie net keeps its other spare inputs
proc tie_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![string match spare_*_lo [$net getName]] && ![string match spare_*_hi [$net getName]]} {
    utl::error FLW 852 "[$inst getName]/$pin is not on its cluster's tie."
  }
  return $net
}

# Clock sinks
# A spare flop takes a leaf of its clock's free branch, behind no gate but one held on by a tie cell,
# as the patched netlist clocks it. Of the leaves that hold neither corner's earliest nor latest register and keep 15 ps of
# clock-pin slew in hand at typical, it takes the one whose sink stands nearest. Each new sink counts
# as 8 ps more slew on its leaf.
proc free_branch {branch clock} {
  lassign $branch port gates
  if {$port ne $clock} {
    return 0
  }
  foreach gate $gates {
    set net [[ord::get_db_block] findNet [lindex $gate 0]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
        || ![string match *__conb_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set slew_in_hand 0.015
set slew_per_sink 0.008
set added_sinks [dict create]
set clock_sinks {}
dict for {register entry} $::metal_patch_flops {
  set inst [$block findInst [dict get $entry spare]]
  set clock [dict get $entry clock]
  tie_net $inst CLK
  lassign [centre $inst] x y
  set best {}
  set candidates 0
  set held 0
  set tight 0
  dict for {net leaf} $leaves {
    if {[dict get $leaf clock] ne $clock || ![free_branch [dict get $leaf branch] $clock]} {
      continue
    }
    incr candidates
    set sinks [expr {[dict exists $added_sinks $net] ? [dict get $added_sinks $net] : 0}]
    set hand [expr {$::abort_clock_slew_limit - [dict get $leaf slew] - $slew_per_sink * ($sinks + 1)}]
    if {[llength [dict get $leaf extremes]]} {
      incr held
      continue
    }
    if {$hand < $slew_in_hand} {
      incr tight
      continue
    }
    foreach point [dict get $leaf points] {
      set reach [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq {} || $reach < [lindex $best 1]} {
        set best [list $net $reach $hand]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 853 "No leaf of $clock's free branch qualifies for $register ([dict get $entry spare])."
  }
  lassign $best net reach hand
  disconnect_kept [$inst findITerm CLK]
  connect_kept [$inst findITerm CLK] [$block findNet $net]
  dict incr added_sinks $net
  lappend clock_sinks [dict create register $register spare [$inst getName] leaf $net reach $reach hand $hand]
  lappend lines [format "clock sink %s (%s) on %s, %.0f um from its nearest sink, %.1f ps in hand\
    (%d leaves of the free branch, %d hold an extreme, %d too tight)" [$inst getName] $register $net $reach \
    [expr {1000 * $hand}] $candidates $held $tight]
  if {[dict get $entry reset] eq "tie"} {
    tie_net $inst RESET_B
    lappend lines "  $register has no reset in the patched RTL: RESET_B stays on its tie"
  } else {
    set reset [[$inst findITerm RESET_B] getNet]
    lappend lines "  RESET_B on [$reset getName]"
  }
}

# Scan chains
# Each chain is traced from its scan input through buffers and inverters. A spare flop joins a chain
# of its clock ahead of the register whose link it lengthens least, and takes that register's scan
# enable net, so no chain changes its last register.
proc repeater_output {inst} {
  if {![regexp {__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|clkinvlp)_[0-9]+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_flops {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[repeater_output $inst] ne "NULL"} {
        lappend nets [repeater_output $inst]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
      set next [next_flops $net]
      if {[llength $next] > 1} {
        utl::error FLW 854 "Chain $chain branches after [llength $flops] registers."
      }
      if {![llength $next]} {
        break
      }
      lappend flops [lindex $next 0]
      set net [[[lindex $next 0] findITerm Q] getNet]
    }
    if {![llength $flops]} {
      utl::error FLW 855 "Chain $chain has no register."
    }
    lappend chains [list [lindex [clock_branch [[[lindex $flops 0] findITerm CLK] getNet]] 0] $flops]
  }
  return $chains
}

proc chain_summary {chains} {
  return [join [lmap chain $chains {format %d/%s [llength [lindex $chain 1]] [lindex $chain 0]}] {, }]
}

set chains [trace_chains]
lappend lines "scan chains before: [chain_summary $chains]"
set scan {}
dict for {register entry} $::metal_patch_flops {
  set inst [$block findInst [dict get $entry spare]]
  set clock [lindex [clock_branch [[$inst findITerm CLK] getNet]] 0]
  tie_net $inst SCD
  tie_net $inst SCE
  lassign [centre $inst] x y
  set best {}
  foreach chain $chains {
    lassign $chain chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    set previous {}
    foreach flop $flops {
      lassign [centre $flop] here_x here_y
      if {$previous eq {}} {
        set driver [[[$flop findITerm SCD] getNet] getFirstOutput]
        set up [expr {$driver eq "NULL" ? [list $here_x $here_y] : [centre [$driver getInst]]}]
      } else {
        set up [centre $previous]
      }
      lassign $up up_x up_y
      set cost [expr {abs($up_x - $x) + abs($up_y - $y) + abs($x - $here_x) + abs($y - $here_y)
                      - abs($up_x - $here_x) - abs($up_y - $here_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $flop]
      }
      set previous $flop
    }
  }
  if {$best eq {}} {
    utl::error FLW 856 "No chain of $clock takes $register."
  }
  lassign $best cost next
  set scan_data [$next findITerm SCD]
  set link_net [$scan_data getNet]
  disconnect_kept $scan_data
  disconnect_kept [$inst findITerm SCD]
  connect_kept [$inst findITerm SCD] $link_net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 857 "Spare flop [$inst getName] drives no net."
  }
  connect_kept $scan_data $output
  disconnect_kept [$inst findITerm SCE]
  connect_kept [$inst findITerm SCE] [[$next findITerm SCE] getNet]
  lappend scan [dict create register $register spare [$inst getName] before [$next getName] added $cost]
  lappend lines [format "scan %s into the chain ahead of %s, %.0f um more chain wire" [$inst getName] [$next getName] $cost]
  set chains [trace_chains]
}
lappend lines "scan chains after: [chain_summary $chains]"

# Nothing but connections changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::error FLW 858 "Cell $name is not in the start layout."
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 859 "[llength $moved] cells changed master, place or orientation, for example [lindex $moved 0]."
}

# Nets whose pins changed, and new nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
lappend lines "[llength $changed] nets new or with changed pins"

# Timing on global routes
# Changed nets lose their wires and are routed globally; every other net keeps sign-off's parasitics
# of the start.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join $::abort_flow pre_global_route.tcl]
route_again $changed
estimate_parasitics -global_routing
read_parasitics $changed

set figures [slack_figures]
set pins [clock_data]
set summary [clock_summary $pins]
lappend lines "" "Timing on global routes" [format "%-32s %9s %9s" "" start patched]
foreach check {setup hold} {
  foreach corner [list $::abort_slow $::abort_fast] {
    lappend lines [format "%-32s %9.3f %9.3f" "$check slack $corner (ns)" [dict get $start figures $check $corner] \
      [dict get $figures $check $corner]]
  }
}
foreach {figure label} {setup_ends "setup violations" hold_ends "hold violations" slew "slew violations"
                        capacitance "capacitance violations" fanout "fanout violations"} {
  lappend lines [format "%-32s %9d %9d" $label [dict get $start figures $figure] [dict get $figures $figure]]
}
if {[dict get $figures slew] || [dict get $figures capacitance]} {
  foreach corner [list $::abort_slow $::abort_fast] {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -violators -scene $corner]
    lappend lines {*}[lrange [split $text \n] 0 40]
  }
}
lappend lines {*}[clock_lines $summary]
foreach sink $clock_sinks {
  set name [dict get $sink spare]/CLK
  if {![dict exists $pins $name]} {
    utl::error FLW 860 "New sink $name has no clock arrival."
  }
  set pin [dict get $pins $name]
  lappend lines [format "  new sink %-28s ss %.3f ns, ff %.3f ns, slew %.1f ps" $name \
    [dict get $pin arrival $::abort_slow] [dict get $pin arrival $::abort_fast] [expr {1000 * [dict get $pin slew]}]]
}

write_db [abort_env ABORT_OUTPUT]
write_record [abort_env ABORT_RECORD] [dict create changed $changed clock_sinks $clock_sinks scan $scan \
  figures $figures clock $summary spares $::metal_patch_spares touched $::metal_patch_touched start_loadless $start_loadless]

set windows [dict get $start windows]
lappend lines {*}[congestion_lines [file rootname [abort_env ABORT_REPORT]].congestion.rpt $windows]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
