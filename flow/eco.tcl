# Timing and electrical ECO of the routed block on extracted parasitics

set step $::env(ECO_STEP)
if {$step ni {repair check}} {
  utl::error FLW 970 "ECO_STEP is '$step', where repair or check is needed."
}
set_thread_count $::env(ECO_THREADS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir [file dirname [file normalize [info script]]]

# Corners
# Setup at ss with max RC and hold at ff with min RC, as sign-off judges them. The SRAMs have a
# typical view only, the flow's run-time copy without the address slew limit.
set corners {ss_100C_1v60 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner $corner $flow_dir/../build/flow/sram/${macro}_TT_1p8V_25C.lib
  }
}

# Layout and parasitics
read_db $::env(ECO_DB)
read_spef -corner ss_100C_1v60 $::env(ECO_SPEF_MAX)
read_spef -corner ff_n40C_1v95 $::env(ECO_SPEF_MIN)

# Constraints
# As in the flow behind the tree. Sign-off holds scan_en constant in both modes, so no path
# starts there.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_false_path -from [get_ports scan_en]

# Figures of the record
# Hold buffers are counted by the names that hold repair gives them, against the cells without
# fill, taps and decap.
proc measure {} {
  set figures [dict create]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set figures setup $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    dict set figures hold $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  }
  dict set figures setup_ends [sta::endpoint_violation_count max]
  dict set figures hold_ends [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]

  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  dict set figures address {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins [$inst getName]/addr*] {
        dict set figures address [get_full_name $pin] [get_property $pin slew_max]
      }
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  dict set figures hold_share [expr {100.0 * $hold_area / $cell_area}]
  return $figures
}

if {$step eq "repair"} {
  set before [measure]
  set block [ord::get_db_block]

  # Cells and nets as routed, fillers aside
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }

  # Clock trim
  # Where the register skew at the slow corner on extracted wires is over the 1.1 target, each tap
  # of the scripted tree is brought to the median of the taps' arrivals at its third stage, as in
  # the clock tree step. A tap's arrival is the middle of its sinks' range. The moved stages' nets
  # are timed on estimates until they are routed again, which brings hold repair, so a tree that
  # meets the target is left alone. The tree's cells are kept from repair, so they are freed for
  # this step alone.
  set trim_moves 0
  set microns [$block getDbUnitsPerMicron]
  set trim_slope [dict create sky130_fd_sc_hd__clkinv_8 0.00045 sky130_fd_sc_hd__clkinv_4 0.0009 sky130_fd_sc_hd__clkinv_2 0.0018]
  set trim_sizes {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
  set trim_longest [dict create sky130_fd_sc_hd__clkinv_8 1000.0 sky130_fd_sc_hd__clkinv_4 500.0 sky130_fd_sc_hd__clkinv_2 250.0]
  set trim_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend trim_macros [list [expr {[$box xMin] - 5 * $microns}] [expr {[$box yMin] - 5 * $microns}] \
        [expr {[$box xMax] + 5 * $microns}] [expr {[$box yMax] + 5 * $microns}]]
    }
  }
  set tap_arrival [dict create]
  set register_arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp {_tap_[0-9]+$} [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set values {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set output [$load findITerm X]
        if {[string match *clkbuf* [[$load getMaster] getName]] && $output ne "NULL"} {
          lappend nets [$output getNet]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$load getMaster] isBlock]} {
          with_output_to_variable text [list report_arrival -scene ss_100C_1v60 [$iterm getName]]
          if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
            lappend values [expr {($early + $late) / 2.0}]
          }
        }
      }
    }
    if {![llength $values]} {
      utl::error FLW 973 "No register arrival below [$inst getName]."
    }
    dict set tap_arrival [$inst getName] [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    lappend register_arrivals {*}$values
  }
  set trim_skew 0.35
  set skew 0.0
  if {[llength $register_arrivals]} {
    set skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
    utl::info FLW 975 [format "Clock trim: %d taps, register skew %.3f ns against %.3f ns." \
      [dict size $tap_arrival] $skew $trim_skew]
  }
  if {$skew > $trim_skew} {
    set sorted [lsort -real [dict values $tap_arrival]]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    dict for {tap_name arrival} $tap_arrival {
      set need [expr {$target - $arrival}]
      if {abs($need) <= 0.03} {
        continue
      }
      set tap [$block findInst $tap_name]
      set drive [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
      set stage [[[[$drive findITerm A] getNet] getFirstOutput] getInst]
      set master [[$drive getMaster] getName]
      set stage_master [[$stage getMaster] getName]
      if {![dict exists $trim_slope $master] || ![dict exists $trim_slope $stage_master]} {
        continue
      }
      lassign [[$tap findITerm A] getAvgXY] - tap_x tap_y
      lassign [[$stage findITerm A] getAvgXY] - stage_x stage_y
      lassign [[$drive findITerm A] getAvgXY] - drive_x drive_y
      set reach [expr {(abs($stage_x - $tap_x) + abs($stage_y - $tap_y)) / double($microns)}]
      set length [expr {(abs($drive_x - $tap_x) + abs($drive_y - $tap_y)) / double($microns)}]
      set position [lsearch $trim_sizes $master]
      $drive setDoNotTouch 0

      # Moving the third stage hands wire between it and the second stage, which changes the delay
      # only where the two differ in size, so a third stage of the second stage's size drops a size
      # first
      if {$need > 0 && [dict get $trim_slope $master] <= [dict get $trim_slope $stage_master] && $position < [llength $trim_sizes] - 1} {
        set smaller [lindex $trim_sizes [expr {$position + 1}]]
        set need [expr {$need - ([dict get $trim_slope $smaller] - [dict get $trim_slope $master]) * $length}]
        set master $smaller
        replace_cell [$drive getName] $master
        set position [expr {$position + 1}]
      }
      set rate [expr {[dict get $trim_slope $master] - [dict get $trim_slope $stage_master]}]
      set wanted $length
      if {$rate > 0.0} {
        set wanted [expr {$length + 0.7 * $need / $rate}]
      }
      if {$wanted > min($reach, [dict get $trim_longest $master]) && $need > 0 && $position < [llength $trim_sizes] - 1} {
        set master [lindex $trim_sizes [expr {$position + 1}]]
        replace_cell [$drive getName] $master
        set wanted [expr {min($length, [dict get $trim_longest $master])}]
      } elseif {$wanted < 15.0 && $need < 0 && $position > 0} {
        set master [lindex $trim_sizes [expr {$position - 1}]]
        replace_cell [$drive getName] $master
        set wanted $length
      }
      set wanted [expr {max(15.0, min($wanted, $reach, [dict get $trim_longest $master]))}]
      # Straight towards the second stage, short of any macro on the way
      set x $drive_x
      set y $drive_y
      for {set step 0} {$step < 10} {incr step} {
        set share [expr {$reach > 0 ? $wanted / $reach : 0.0}]
        set try_x [expr {round($tap_x + ($stage_x - $tap_x) * $share)}]
        set try_y [expr {round($tap_y + ($stage_y - $tap_y) * $share)}]
        set blocked 0
        foreach box $trim_macros {
          lassign $box x0 y0 x1 y1
          if {$try_x > $x0 && $try_x < $x1 && $try_y > $y0 && $try_y < $y1} {
            set blocked 1
          }
        }
        if {!$blocked} {
          set x $try_x
          set y $try_y
          break
        }
        set wanted [expr {0.8 * $wanted}]
      }
      $drive setLocation $x $y
      $drive setPlacementStatus PLACED
      $drive setDoNotTouch 1
      incr trim_moves
      utl::info FLW 974 [format "Clock trim: %s at %.3f ns against %.3f ns, %s %.0f um from it." \
        $tap_name $arrival $target $master $wanted]
    }
  }

  # Repair
  # Global routing stays open across the repair, so that the router replans only what changed.
  # New and changed nets are timed on estimated wires, which read slew on long nets into the
  # SRAMs up to 7% low against the extraction. Slew and load limits therefore keep 10% in hand,
  # and hold 30 ps. Setup is repaired up to the +1.088 ns of release 1.0 with the same 30 ps in hand,
  # which the 1.1 targets ask the block to keep.
  set_dont_use $::env(ECO_DONT_USE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source $flow_dir/pre_global_route.tcl
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 1.12 -skip_cell_moves -skip_placing_again -skip_last_gasp
  repair_timing -hold -hold_margin 0.03 -hold_missed_only -skip_cell_moves -skip_placing_again

  # Hold buffers of the flow and of this repair
  set share [dict get [measure] hold_share]
  if {$share >= 1.0} {
    utl::error FLW 972 "Hold buffers take [format %.2f $share]% of the cell area, where 1% is the limit."
  }

  # Legal sites for new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $cells $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changes
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
      lappend added [list $name $master]
      continue
    }
    lassign [dict get $cells $name] old_master old_location
    if {$old_master ne $master} {
      lappend resized [list $name $old_master $master]
    } elseif {$old_location ne [$inst getLocation]} {
      lappend moved $name
    }
    dict unset cells $name
  }
  set removed [lmap {name data} $cells {list $name [lindex $data 0]}]

  # Nets whose pins changed or moved lose their wires, for the router to route them again
  set touched [dict create]
  foreach cell [concat $added $resized] {
    dict set touched [lindex $cell 0] 1
  }
  foreach name $moved {
    dict set touched $name 1
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $touched [lindex $pin 0]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend rerouted $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  # Detailed routing of the changed nets
  if {[llength $rerouted] > 0} {
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)
    if {[check_antennas] > 0} {
      utl::error FLW 971 "Antenna violations remain after the ECO route."
    }
  }

  filler_placement $fillers
  global_connect
  check_placement -verbose

  write_db $::env(ECO_OUTPUT)
  set record [open $::env(ECO_RECORD) w]
  puts $record [list before $before added $added resized $resized removed $removed moved $moved rerouted $rerouted]
  close $record
  utl::info FLW 973 "[llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $rerouted] nets rerouted."
}

if {$step eq "check"} {
  set record [open $::env(ECO_RECORD)]
  set changes [read $record]
  close $record
  set before [dict get $changes before]
  set after [measure]

  # Slack and limits before and after
  set report [open $::env(ECO_REPORT) w]
  puts $report "ECO of [[ord::get_db_block] getName]: [llength [dict get $changes added]] cells added,\
    [llength [dict get $changes resized]] resized, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes rerouted]] nets rerouted"
  puts $report ""
  puts $report [format "%-36s %9s %9s" "" before after]
  set worse {}
  foreach corner $corners {
    foreach check {setup hold} {
      set old [dict get $before $check $corner]
      set new [dict get $after $check $corner]
      puts $report [format "%-36s %9.3f %9.3f" "$check slack $corner (ns)" $old $new]
      if {$new < 0.0 && $new < $old - 0.001} {
        lappend worse "$check slack at $corner"
      }
    }
  }
  foreach {figure label} {setup_ends "setup violations" hold_ends "hold violations" slew "slew violations"
                          capacitance "capacitance violations" fanout "fanout violations"} {
    set old [dict get $before $figure]
    set new [dict get $after $figure]
    puts $report [format "%-36s %9d %9d" $label $old $new]
    if {$new > $old} {
      lappend worse $label
    }
  }
  puts $report [format "%-36s %9.2f %9.2f" "hold buffers (% of cell area)" \
    [dict get $before hold_share] [dict get $after hold_share]]

  # SRAM address pins
  # The drivers at these pins are kept from repair, and nothing the ECO does may slow them.
  set old_slews [dict get $before address]
  set new_slews [dict get $after address]
  puts $report [format "%-36s %9.4f %9.4f" "worst SRAM address slew (ns)" \
    [tcl::mathfunc::max {*}[dict values $old_slews]] [tcl::mathfunc::max {*}[dict values $new_slews]]]
  set slower {}
  dict for {pin slew} $new_slews {
    if {![dict exists $old_slews $pin] || $slew > [dict get $old_slews $pin] + 0.001} {
      lappend slower $pin
    }
  }
  puts $report "SRAM address pins slower by over 1 ps: [llength $slower] of [dict size $new_slews]"
  foreach pin $slower {
    set old [expr {[dict exists $old_slews $pin] ? [format %.4f [dict get $old_slews $pin]] : "-"}]
    puts $report [format "  %-40s %9s %9.4f" $pin $old [dict get $new_slews $pin]]
  }

  # Changes
  set masters [dict create]
  foreach cell [dict get $changes added] {
    dict incr masters [lindex $cell 1]
  }
  puts $report ""
  puts $report "Cells added, by master: [llength [dict get $changes added]]"
  dict for {master count} $masters {
    puts $report [format "  %-36s %6d" $master $count]
  }
  puts $report "Cells resized: [llength [dict get $changes resized]]"
  foreach cell [dict get $changes resized] {
    puts $report "  [lindex $cell 0]  [lindex $cell 1] -> [lindex $cell 2]"
  }
  puts $report "Cells removed: [llength [dict get $changes removed]]"
  foreach cell [dict get $changes removed] {
    puts $report "  [join $cell {  }]"
  }
  puts $report "Cells moved: [llength [dict get $changes moved]]"
  foreach name [dict get $changes moved] {
    puts $report "  $name"
  }
  puts $report "Nets rerouted: [llength [dict get $changes rerouted]]"
  foreach name [dict get $changes rerouted] {
    puts $report "  $name"
  }
  close $report

  if {[llength $slower] > 0} {
    utl::error FLW 974 "[llength $slower] SRAM address pins are slower after the ECO."
  }
  if {[llength $worse] > 0} {
    utl::error FLW 975 "The ECO made these worse: [join $worse {, }]."
  }
}
