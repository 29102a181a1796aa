# Netlist patch on the start layout, with the new cells placed, clocked and stitched, and the spares

source [file join [file dirname [info script]] abort_common.tcl]

load_layout [abort_env ABORT_START] 0
set block [ord::get_db_block]
set start [read_record [abort_env ABORT_START_RECORD]]
set leaves [dict get $start leaves]
set lines [list "Netlist patch [abort_env ABORT_PATCH] on [abort_env ABORT_START]" ""]

# Start cells and nets as they stand
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Fill
# Filler cells and metal fill come out first. The fillers go back in the last stage, where no new
# cell stands, and the flow's finish draws the metal fill again.
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}

# Netlist patch
source [abort_env ABORT_PATCH]
global_connect
foreach name {new_flops flop_ref new_cells new_nets removed touched_nets} {
  if {![info exists ::eco_abort_$name]} {
    utl::error FLW 801 "The netlist patch sets no ::eco_abort_$name."
  }
}
set new_cells $::eco_abort_new_cells
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $start_cells $name]} {
    utl::error FLW 802 "New cell $name is missing or was a start cell."
  }
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    utl::error FLW 803 "New cell $name is placed already ([$inst getPlacementStatus])."
  }
}
set removed {}
foreach name $::eco_abort_removed {
  if {[$block findInst $name] ne "NULL" || ![dict exists $start_cells $name]} {
    utl::error FLW 804 "Removed cell $name is still there or was no start cell."
  }
  lappend removed [list $name [lindex [dict get $start_cells $name] 0]]
}
lappend lines "[llength $new_cells] cells added by the patch ([llength $::eco_abort_new_flops] registers),\
  [llength $removed] start cells removed"

# Placement and clock sinks
# Each new cell aims at the mean of its signal nets' centres. Nets of more than 12 pins do not pull,
# or an abort net would draw all of a unit's clear gates together. A new register goes beside the
# nearest sink of the leaf that it takes, since the tree stays as it is while repair can buffer a
# data net. All are legalized with every other cell locked.
set new_set [dict create]
foreach name $new_cells {
  dict set new_set $name 1
}
set flop_set [dict create]
foreach name $::eco_abort_new_flops {
  dict set flop_set $name 1
}
set units [$block getDbUnitsPerMicron]

proc pulling_nets {inst most} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE}
        || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getITerms]] > $most} {
      continue
    }
    lappend nets $net
  }
  return $nets
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc aim {name {most 12}} {
  set inst [$::block findInst $name]
  set xs {}
  set ys {}
  foreach net [pulling_nets $inst $most] {
    set net_xs {}
    set net_ys {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set other_name [$other getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $::new_set $other_name]} {
        if {[dict exists $::targets $other_name]} {
          lassign [dict get $::targets $other_name] x y
          lappend net_xs $x
          lappend net_ys $y
        }
      } elseif {[$other getPlacementStatus] ne "NONE"} {
        lassign [centre $other] x y
        lappend net_xs $x
        lappend net_ys $y
      }
    }
    if {[llength $net_xs]} {
      lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
      lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# A cell on large nets alone aims at their centres
proc aim_all {names} {
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $names {
      set point [aim $name]
      if {$point eq {}} {
        set point [aim $name 1000000]
      }
      if {$point ne {}} {
        dict set ::targets $name $point
      }
    }
  }
}

set targets [dict create]
aim_all $new_cells
foreach name $::eco_abort_new_flops {
  if {![dict exists $targets $name]} {
    # A register with no placed neighbour aims at its reference register
    set reference [$block findInst [dict get $::eco_abort_flop_ref $name]]
    if {$reference eq "NULL"} {
      utl::error FLW 805 "New register $name has no placed neighbour and no reference register."
    }
    dict set targets $name [centre $reference]
  }
}

# Clock sinks
# A new register takes a leaf of its reference register's branch, behind gates of the same enables.
# Of the leaves that hold neither corner's earliest nor latest register of its clock and keep 15 ps
# of clock-pin slew in hand at typical, it takes the one nearest its aim. Each new sink counts as
# 8 ps more slew on its leaf, which one more pin with 30 um of wire gives a loaded leaf.
set slew_in_hand 0.015
set slew_per_sink 0.008
set added_sinks [dict create]
set clock_sinks {}
set sink_leaf [dict create]
foreach name $::eco_abort_new_flops {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    utl::error FLW 806 "New register $name has no clock net."
  }
  set given [[$clock_pin getNet] getName]
  if {![dict exists $leaves $given]} {
    utl::error FLW 807 "New register $name is on $given, which is no leaf of the start's tree."
  }
  set branch [dict get $leaves $given branch]
  lassign [dict get $targets $name] x y
  set x [microns $x]
  set y [microns $y]
  set best {}
  set candidates 0
  set held 0
  set tight 0
  dict for {net leaf} $leaves {
    if {[dict get $leaf branch] ne $branch || [dict get $leaf clock] ne [dict get $leaves $given clock]} {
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
        set best [list $net $reach $hand $point]
      }
    }
  }
  set qualified [expr {$best ne {}}]
  if {!$qualified} {
    utl::warn FLW 808 "No leaf of the branch of $given qualifies for $name; it stays on $given."
    set sinks [expr {[dict exists $added_sinks $given] ? [dict get $added_sinks $given] : 0}]
    set hand [expr {$::abort_clock_slew_limit - [dict get $leaves $given slew] - $slew_per_sink * ($sinks + 1)}]
    foreach point [dict get $leaves $given points] {
      set reach [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq {} || $reach < [lindex $best 1]} {
        set best [list $given $reach $hand $point]
      }
    }
  }
  lassign $best net reach hand point
  dict set targets $name [list [expr {round([lindex $point 0] * $units)}] [expr {round([lindex $point 1] * $units)}]]
  dict set sink_leaf $name $net
  dict incr added_sinks $net
  lappend clock_sinks [dict create register $name given $given leaf $net aim $reach hand $hand \
    qualified $qualified candidates $candidates held $held tight $tight]
}

aim_all [lmap name $new_cells {expr {[dict exists $flop_set $name] ? [continue] : $name}}]
foreach name $new_cells {
  set inst [$block findInst $name]
  if {![dict exists $targets $name]} {
    utl::error FLW 813 "New cell $name has no placed neighbour."
  }
  lassign [dict get $targets $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize $new_cells

set displacements {}
foreach name $new_cells {
  lassign [dict get $targets $name] x y
  lassign [centre [$block findInst $name]] px py
  lappend displacements [microns [expr {abs($px - $x) + abs($py - $y)}]]
}
if {[llength $displacements]} {
  lappend lines [format "new cells legalized within %.1f um of their targets (mean %.1f um)" \
    [tcl::mathfunc::max {*}$displacements] [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}]]
}

foreach sink $clock_sinks {
  set name [dict get $sink register]
  set inst [$block findInst $name]
  set net [dict get $sink_leaf $name]
  if {$net ne [dict get $sink given]} {
    disconnect_kept [$inst findITerm CLK]
    connect_kept [$inst findITerm CLK] [$block findNet $net]
  }
  lassign [centre $inst] x y
  set reach 1e9
  foreach point [dict get $leaves $net points] {
    set reach [expr {min($reach, abs([lindex $point 0] - [microns $x]) + abs([lindex $point 1] - [microns $y]))}]
  }
  lappend lines [format "clock sink %s on %s, %.0f um from its nearest sink and %.0f um from its aim, %.1f ps in hand\
    (patch's leaf %s; %d leaves in the branch, %d hold an extreme, %d too tight)" $name $net $reach [dict get $sink aim] \
    [expr {1000 * [dict get $sink hand]}] [dict get $sink given] [dict get $sink candidates] [dict get $sink held] \
    [dict get $sink tight]]
}

# Scan chains
# Each chain is traced from its scan input through buffers and inverters, from one scan data pin to
# the next. A new register joins a chain of its clock at the link that it lengthens least, ahead of
# the link's register, so that no chain changes its last register. No chain grows beyond the longest
# chain of its clock by more than 3%.
proc repeater_output {inst} {
  if {![regexp {__(bufbuf|bufinv|buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
      [[$inst getMaster] getName]]} {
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

# Links: chain, register, and the places of the register and of the cell that drives its scan input
set chain_clocks {}
set chain_lengths {}
set links {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set count 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] > 1} {
      utl::error FLW 809 "Chain $chain branches after $count registers."
    }
    if {![llength $next]} {
      break
    }
    set flop [lindex $next 0]
    set driver [[[$flop findITerm SCD] getNet] getFirstOutput]
    set up [expr {$driver eq "NULL" ? [centre $flop] : [centre [$driver getInst]]}]
    lappend links [list $chain $flop {*}$up {*}[centre $flop]]
    if {$count == 0} {
      lappend chain_clocks [lindex [clock_branch [[$flop findITerm CLK] getNet]] 0]
    }
    incr count
    set net [[$flop findITerm Q] getNet]
  }
  if {$count == 0} {
    utl::error FLW 810 "Chain $chain has no register."
  }
  lappend chain_lengths $count
}
set longest [dict create]
foreach clock $chain_clocks length $chain_lengths {
  if {![dict exists $longest $clock] || $length > [dict get $longest $clock]} {
    dict set longest $clock $length
  }
}
proc chain_summary {} {
  return [join [lmap clock $::chain_clocks length $::chain_lengths {format %d/%s $length $clock}] {, }]
}
lappend lines "scan chains before: [chain_summary]"

set scan {}
set scan_index 0
foreach name [lsort $::eco_abort_new_flops] {
  set inst [$block findInst $name]
  set clock [lindex [clock_branch [[$inst findITerm CLK] getNet]] 0]
  lassign [centre $inst] x y
  set open {}
  foreach chain_clock $chain_clocks length $chain_lengths {
    set limit [expr {[dict exists $longest $clock] ? [dict get $longest $clock] + max(2, int(ceil(0.03 * [dict get $longest $clock]))) : 0}]
    lappend open [expr {$chain_clock eq $clock && $length < $limit}]
  }
  set best {}
  set position 0
  foreach link $links {
    lassign $link chain flop up_x up_y here_x here_y
    if {[lindex $open $chain]} {
      set cost [expr {abs($up_x - $x) + abs($up_y - $y) + abs($x - $here_x) + abs($y - $here_y)
                      - abs($up_x - $here_x) - abs($up_y - $here_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $position]
      }
    }
    incr position
  }
  if {$best eq {}} {
    utl::error FLW 811 "No chain of $clock takes $name."
  }
  lassign $best cost position
  lassign [lindex $links $position] chain next up_x up_y here_x here_y

  set scan_data [$next findITerm SCD]
  set link_net [$scan_data getNet]
  disconnect_kept $scan_data
  connect_kept [$inst findITerm SCD] $link_net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_q_$scan_index"]
    [$inst findITerm Q] connect $output
    incr scan_index
  }
  connect_kept $scan_data $output
  # The scan enable comes from the scan_en buffer of the link's register, which stands beside it,
  # where the reference register's may not
  disconnect_kept [$inst findITerm SCE]
  connect_kept [$inst findITerm SCE] [[$next findITerm SCE] getNet]

  set links [lreplace $links $position $position [list $chain $inst $up_x $up_y $x $y] [list $chain $next $x $y $here_x $here_y]]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  lappend scan [dict create register $name chain $chain before [$next getName] added [microns $cost]]
  lappend lines [format "scan %s into chain %d ahead of %s, %.0f um more chain wire" $name $chain [$next getName] [microns $cost]]
}
lappend lines "scan chains after: [chain_summary]"

# Spare cells
source [file join [file dirname [info script]] spares.tcl]

# Start cells stay where they were
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  utl::error FLW 812 "[llength $moved] start cells moved, for example [lindex $moved 0]."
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
lappend lines "[llength $changed] nets new or changed, [llength $::eco_abort_touched_nets] of them named by the patch as touched"

set windows [report_windows]
set new_bins [dict create]
foreach name $new_cells {
  lassign [centre [$block findInst $name]] x y
  set column [expr {int([microns $x] / 50)}]
  set row [expr {int([microns $y] / 50)}]
  dict set new_bins "bin $column,$row" [list [expr {50 * $column}] [expr {50 * $row}] [expr {50 * $column + 1}] [expr {50 * $row + 1}]]
}
set density [density_bins 50]
set most 0.0
foreach window [dict values $new_bins] {
  set most [expr {max($most, [lindex [window_density $density 50 $window] 1])}]
}
lappend lines {*}[density_lines 50 $windows]
lappend lines [format "placement density, densest of the %d bins that hold new cells %.1f %%" [dict size $new_bins] [expr {100 * $most}]]

write_db [abort_env ABORT_OUTPUT]
write_record [abort_env ABORT_RECORD] [dict create new_cells $new_cells new_flops $::eco_abort_new_flops \
  removed $removed touched $::eco_abort_touched_nets changed $changed clock_sinks $clock_sinks scan $scan \
  spares $spares metal_fill $metal_fill]

lappend lines {*}[congestion_lines [file rootname [abort_env ABORT_REPORT]].congestion.rpt $windows]
write_lines [abort_env ABORT_REPORT] $lines
puts [join $lines \n]
