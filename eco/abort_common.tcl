# Procedures shared by the abort ECO stages

set ::abort_kit $::env(PDK_ROOT)/sky130A/libs.ref
set ::abort_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set ::abort_flow [file normalize [file join [file dirname [info script]] .. flow]]
set ::abort_fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Setup at ss with max RC and hold at ff with min RC, as sign-off judges them, and clock-pin slew at
# typical with nominal RC. The SRAMs have the flow's run-time copy of their typical view.
set ::abort_corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set ::abort_slow ss_100C_1v60
set ::abort_fast ff_n40C_1v95
set ::abort_typical tt_025C_1v80

set ::abort_clock_slew_limit 0.150

proc abort_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 800 "$name is not set."
  }
  return $::env($name)
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Libraries, layout and constraints, with the flow's view of the functional SDC: scan_en stays free
# so that shift paths are timed beside the functional ones, and the tree counts as built.
proc load_layout {db {timed 1}} {
  set_thread_count [abort_env ABORT_THREADS]
  if {$timed} {
    define_corners {*}$::abort_corners
    foreach corner $::abort_corners {
      read_liberty -corner $corner $::abort_kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
      foreach macro $::abort_macros {
        read_liberty -corner $corner [abort_env ABORT_SRAM_DIR]/${macro}_TT_1p8V_25C.lib
      }
    }
  }
  read_db $db
  if {$timed} {
    set ::clock_tree_built 1
    read_sdc [abort_env ABORT_SDC]
    set_false_path -from [get_ports scan_en]
  }
}

# Parasitics
# Nets that the ECO has not changed keep sign-off's extracted parasitics. Each corner's file is read
# without the nets in skip, which keep the estimates made before.
proc read_parasitics {skip} {
  set skipped [dict create]
  foreach name $skip {
    dict set skipped [string map {\\ {}} $name] 1
  }
  foreach {corner variable} {ss_100C_1v60 ABORT_SPEF_MAX ff_n40C_1v95 ABORT_SPEF_MIN tt_025C_1v80 ABORT_SPEF_NOM} {
    set source [abort_env $variable]
    if {![dict size $skipped]} {
      read_spef -corner $corner $source
      continue
    }
    set input [open $source]
    set copy [file join [abort_env ABORT_WORK] $corner.spef]
    set output [open $copy w]
    set drop [dict create]
    set in_map 0
    set dropping 0
    while {[gets $input line] >= 0} {
      if {$dropping} {
        if {[string match {\*END*} $line]} {
          set dropping 0
        }
        continue
      }
      if {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
      } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
        if {[dict exists $skipped [string map {\\ {}} $name]]} {
          dict set drop *$index 1
        }
      } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
        set in_map 0
        if {[dict exists $drop $key] || [dict exists $skipped [string map {\\ {}} $key]]} {
          set dropping 1
          continue
        }
      } elseif {[string match {\*PORTS*} $line]} {
        set in_map 0
      }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $copy
    file delete $copy
  }
}

# Worst slack in ns at a corner
proc worst_slack {corner check} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e9}]
}

proc slack_figures {} {
  set figures [dict create]
  foreach corner [list $::abort_slow $::abort_fast] {
    dict set figures setup $corner [worst_slack $corner max]
    dict set figures hold $corner [worst_slack $corner min]
  }
  dict set figures setup_ends [sta::endpoint_violation_count max]
  dict set figures hold_ends [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  dict set figures hold_share [hold_share]
  return $figures
}

# Hold buffers, by the names that hold repair gives them, as a share of the cell area without fill,
# taps and decap
proc hold_share {} {
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [expr {100.0 * $hold_area / $cell_area}]
}

# Clock pins
# Every input pin of a clock signal type on a cell that is not a macro. A clock gate's own CLK pin
# counts for slew but is no register.
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set kind register
        if {[$master isBlock]} {
          set kind sram
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
          set kind gate
        }
        lappend sinks [list [$iterm getName] $kind [[$iterm getNet] getName]]
      }
    }
  }
  return $sinks
}

# Clock arrival and slew at every clock pin
# The arrival is the rising edge's, midway between early and late, after the edge that launched it,
# as the clock check measures it. Slew is the largest at the typical corner. Pins that no clock
# reaches (a spare flop's tied clock) are left out.
proc clock_data {} {
  set pins [dict create]
  foreach sink [clock_sinks] {
    lassign $sink name kind net
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    set arrivals [dict create]
    set clock {}
    foreach corner [list $::abort_slow $::abort_fast] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {[regexp {\((\S+) (\^|v)\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock edge early late]} {
        set launch [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        dict set arrivals $corner [expr {($early + $late) / 2.0 - $launch}]
      }
    }
    if {[dict size $arrivals] < 2} {
      continue
    }
    with_output_to_variable text [list report_slews -scenes $::abort_typical -digits 6 $pin]
    set slew 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set slew [expr {max($slew, $value)}]
    }
    dict set pins $name [dict create kind $kind net $net clock $clock arrival $arrivals slew $slew]
  }
  return $pins
}

# Insertion, skew and share by clock and corner, and the worst clock-pin slew
proc clock_summary {pins} {
  set summary [dict create]
  set ranges [dict create]
  dict for {name pin} $pins {
    set clock [dict get $pin clock]
    if {[dict get $pin kind] eq "register"} {
      foreach corner [list $::abort_slow $::abort_fast] {
        set value [dict get $pin arrival $corner]
        dict lappend ranges $clock,$corner [list $value $name]
      }
    }
    if {![dict exists $summary slew] || [dict get $pin slew] > [lindex [dict get $summary slew] 0]} {
      dict set summary slew [list [dict get $pin slew] $name]
    }
  }
  dict for {key values} $ranges {
    lassign [split $key ,] clock corner
    set sorted [lsort -real -index 0 $values]
    set sum 0.0
    foreach item $values {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $values]}]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    dict set summary $clock $corner [dict create count [llength $values] mean $mean earliest $earliest latest $latest \
      skew [expr {$latest - $earliest}] share [expr {($latest - $earliest) / $mean}] \
      earliest_pin $earliest_pin latest_pin $latest_pin]
  }
  return $summary
}

proc clock_lines {summary} {
  set lines {}
  foreach clock {core_clk host_clk} {
    if {![dict exists $summary $clock]} {
      continue
    }
    foreach corner [list $::abort_slow $::abort_fast] {
      set figures [dict get $summary $clock $corner]
      lappend lines [format "%-9s %-13s %5d registers, insertion %.3f ns, skew %.3f ns, share %.2f %%, earliest %s, latest %s" \
        $clock $corner [dict get $figures count] [dict get $figures mean] [dict get $figures skew] \
        [expr {100.0 * [dict get $figures share]}] [dict get $figures earliest_pin] [dict get $figures latest_pin]]
    }
  }
  lassign [dict get $summary slew] slew pin
  lappend lines [format "worst clock-pin slew at typical %.1f ps (%s)" [expr {1000.0 * $slew}] $pin]
  return $lines
}

# Placement density
# Cell area, taps included and fill left out, over the row area of each square bin, by the bin of the
# cell's centre. Returns bin -> density for bins with rows.
proc density_bins {size} {
  set block [ord::get_db_block]
  set step [expr {round($size * [$block getDbUnitsPerMicron])}]
  set room [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $step + 1) * $step}]} {
      set end [expr {min([$box xMax], ($x / $step + 1) * $step)}]
      dict incr room [expr {$x / $step}],$y [expr {($end - $x) * ([$box yMax] - [$box yMin])}]
    }
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $step}],[expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  set density [dict create]
  dict for {key area} $room {
    if {$area > 0.25 * $step * $step} {
      dict set density $key [expr {[dict exists $used $key] ? double([dict get $used $key]) / $area : 0.0}]
    }
  }
  return $density
}

# Densest and mean bin of a window {x0 y0 x1 y1} in um
proc window_density {density size window} {
  lassign $window x0 y0 x1 y1
  set values {}
  dict for {key value} $density {
    lassign [split $key ,] column row
    if {$column * $size >= $x0 && $column * $size < $x1 && $row * $size >= $y0 && $row * $size < $y1} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 0.0 0.0}
  }
  return [list [llength $values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Report windows: the south band below the middle macro row, and the FFT's part of it, from the
# 5th to the 95th percentile of its cells
proc report_windows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_top [microns [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
    }
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_fft.* [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      lassign [$inst getLocation] x y
      if {[microns $y] < $band_top} {
        lappend xs [microns $x]
        lappend ys [microns $y]
      }
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set windows [dict create]
  dict set windows "south band" [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $band_top]
  if {$count} {
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    dict set windows "FFT, south band" [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  }
  return $windows
}

# Global routing of every net from scratch on a copy of the layout in this session, for its
# congestion alone: overflowing gcell edges within each window, and over the die. The session's
# layout loses its wires, so this comes after the stage has written its database.
proc congestion_lines {report windows} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  set markers {}
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {- usage x0 y0 x1 y1} [regexp -all -inline \
        {congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      lappend markers [list $usage [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set lines {}
  dict set windows die [list -1 -1 1e9 1e9]
  dict for {label window} $windows {
    lassign $window x0 y0 x1 y1
    set edges 0
    set tracks 0
    foreach marker $markers {
      lassign $marker usage x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr edges
        incr tracks $usage
      }
    }
    lappend lines [format "global route overflow, %-16s %4d gcell edges over by %4d tracks" $label $edges $tracks]
  }
  return $lines
}

proc density_lines {size windows {extra {}}} {
  set density [density_bins $size]
  set lines {}
  dict for {label window} [dict merge $windows $extra] {
    lassign [window_density $density $size $window] bins most mean
    lappend lines [format "placement density, %-16s %4d bins of %d um, mean %5.1f %%, densest %5.1f %%" \
      $label $bins $size [expr {100 * $mean}] [expr {100 * $most}]]
  }
  return $lines
}

# Clock path of a net: the port at its root and, for each gate on the way, the sources of its enable
# and test enable. Gates with the same sources open in the same cycles, such as the copies of a
# register bank's gate or the register file's gates on one write enable, so their leaves count as
# one branch.
proc signal_source {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? {} : [$net getName]}]
}

proc clock_branch {net} {
  set gates {}
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [lreverse $gates]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates [list [signal_source [[$inst findITerm GATE] getNet]] [signal_source [[$inst findITerm SCE] getNet]]]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Cells of the start layout, one line each: name, master, x, y, orientation, dont_touch. Those that
# the netlist patch removed are left out, because repair may give their names to new cells.
proc read_cells {path} {
  set cells [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  if {[info exists ::env(ABORT_PLACE_RECORD)] && [file exists $::env(ABORT_PLACE_RECORD)]} {
    foreach cell [dict get [read_record $::env(ABORT_PLACE_RECORD)] removed] {
      dict unset cells [lindex $cell 0]
    }
  }
  return $cells
}

proc read_record {path} {
  set handle [open $path]
  set record [read $handle]
  close $handle
  return $record
}

proc write_record {path record} {
  set handle [open $path w]
  puts $handle $record
  close $handle
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

# Legalization of the given cells alone
proc legalize {movable} {
  set keep [dict create]
  foreach name $movable {
    dict set keep $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join $::abort_flow cell_padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Connections to kept nets
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc disconnect_kept {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# Routing
# The named nets lose their wires and are routed globally again, for the detailed route to pick up.
proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# Wire signatures, to find the nets that the router changed
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}

proc changed_wires {before} {
  set changed {}
  set after [wire_signatures]
  dict for {name signature} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# A routed block's detailed route can stop on a pin without an access point (DRT-1231) on a net that
# the ECO did not touch. Those nets lose their wires too, and the route runs again. Returns the nets
# so added.
proc route_detail {drc_report} {
  set added {}
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1} message]} {
      return $added
    }
    if {![string match *DRT-1231* $message]} {
      utl::error FLW 840 "Detailed routing stopped: $message"
    }
    set nets {}
    foreach word [regexp -all -inline {\S+} $message] {
      set word [string trim $word {,.;:'"()}]
      set iterm [[ord::get_db_block] findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      } elseif {[[ord::get_db_block] findNet $word] ne "NULL"} {
        lappend nets $word
      }
    }
    if {![llength $nets]} {
      utl::error FLW 841 "Detailed routing stopped on a pin without access, and no net is named: $message"
    }
    utl::warn FLW 842 "Pins without access on [join $nets {, }]: routing these nets again."
    lappend added {*}$nets
    route_again $nets
  }
  utl::error FLW 843 "Detailed routing stopped three times on pins without access."
}

# Long new nets can break the antenna rule again. Diodes are added with every other cell locked, and
# the route runs again, up to three rounds. Returns the diodes added.
proc repair_antenna_rounds {drc_report} {
  set block [ord::get_db_block]
  set diodes 0
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} {
      return $diodes
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set count [llength [$block getInsts]]
    repair_antennas -diode_only -ratio_margin 30
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    incr diodes [expr {[llength [$block getInsts]] - $count}]
    route_detail $drc_report
  }
  set antennas [check_antennas]
  if {$antennas > 0} {
    utl::error FLW 844 "$antennas antenna violations remain after three rounds of repair."
  }
  return $diodes
}

proc check_route_violations {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    utl::error FLW 845 "$violations routing violations remain, see $drc_report."
  }
}

# Trim
# The size-only trim of release 1.2, read from flow/eco.tcl between its labels Clock trim and Repair,
# so that exactly that trim runs, on the parasitics loaded. It moves no cell. Returns the cells that
# it resized, each with its old and new master.
proc release_trim {} {
  set handle [open [file join $::abort_flow eco.tcl]]
  set text [read $handle]
  close $handle
  set first [string first "  # Clock trim\n" $text]
  set last [string first "  # Repair\n" $text]
  if {$first < 0 || $last < $first} {
    utl::error FLW 830 "flow/eco.tcl has no trim between its labels Clock trim and Repair."
  }
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::block [ord::get_db_block]
  uplevel #0 [string range $text $first [expr {$last - 1}]]
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
    }
  }
  return $resized
}

# Fill
# The given fillers ({name master x y orientation} each) go back where none of the given cells
# overlaps them, and filler cells named from prefix fill the gaps. Returns the count kept, the
# fillers left out and the count added.
proc restore_fillers {fillers cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set widths [dict create]
  set removed {}
  set kept 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    if {![dict exists $widths $master_name]} {
      dict set widths $master_name [[$db findMaster $master_name] getWidth]
    }
    set end [expr {$x + [dict get $widths $master_name]}]
    set overlap 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $end && [lindex $span 1] > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend removed [list $name $master_name]
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  set before [llength [$block getInsts]]
  filler_placement -prefix $prefix $::abort_fillers
  set added [expr {[llength [$block getInsts]] - $before}]
  global_connect
  check_placement -verbose
  return [list $kept $removed $added]
}
