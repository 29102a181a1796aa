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
  # The taps of the scripted tree are trimmed once more on the extracted wires at the slow corner,
  # by size alone, so that every net keeps its extracted parasitics while the trim is judged. In
  # each step one cell on the way from an earliest tap back to its gate (third stage, tap, second
  # stage, head, the tap's delay cells and a bank's gate) takes the next smaller size, or one on a
  # latest tap's way the next larger, at either corner, whichever lowers the cost most, and the trim
  # stops when none does. The cost is the skew at the slow corner, or the fast corner's skew scaled
  # by the ratio of the mean insertions where that is larger, since the fast corner's skew must not
  # be a larger share. A step that takes a net over 0.9 ns of transition is not taken.
  set trim_sizes {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
  set leaf_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
  set delay_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
  set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
  set trim_sinks [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {_tap_[0-9]+$} [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set pins {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set output [$load findITerm X]
        set gated [$load findITerm GCLK]
        if {[string match *clkbuf* [[$load getMaster] getName]] && $output ne "NULL"} {
          lappend nets [$output getNet]
        } elseif {$gated ne "NULL"} {
          # A register bank's gate behind the tap: its registers count under the tap
          lappend nets [$gated getNet]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$load getMaster] isBlock]} {
          lappend pins [$iterm getName]
        }
      }
    }
    dict set trim_sinks [$inst getName] $pins
  }

  # A tap's arrivals at both corners: least, largest, sum and count over its registers
  proc tap_range {pins} {
    set range {}
    set extremes {}
    foreach scene {ss_100C_1v60 ff_n40C_1v95} {
      set values {}
      set low {}
      set high {}
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene $pin]
        if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
          set value [expr {($early + $late) / 2.0}]
          if {$low eq {} || $value < [lindex $low 1]} {
            set low [list $pin $value]
          }
          if {$high eq {} || $value > [lindex $high 1]} {
            set high [list $pin $value]
          }
          lappend values $value
        }
      }
      if {![llength $values]} {
        utl::error FLW 976 "No register arrival below a tap."
      }
      lappend range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr [join $values +]] [llength $values]
      lappend extremes [lindex $low 0] [lindex $high 0]
    }
    return [concat $range $extremes]
  }

  # The builder's buffers above a register: its leaf and the level above, up to the tap or gate
  proc leaf_way {pin} {
    set way {}
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend way [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $way
  }

  # Skew at the slow corner, and the fast corner's skew scaled by the ratio of the mean insertions,
  # which must not exceed it. The scaled skew carries 15 ps in hand, because the repair and routing
  # after the trim moved it by up to 10 ps.
  # Where two taps share the earliest or latest arrival, no single step changes the skew. The cost
  # therefore also counts, at a quarter weight, how far taps reach into the outer 20 ps of the slow
  # corner's range, so that a step that moves one of them inwards counts.
  set trim_window 0.02
  proc trim_figures {ranges} {
    set figures {}
    foreach offset {0 4} {
      set low 1e9
      set high -1e9
      set sum 0.0
      set count 0
      dict for {tap range} $ranges {
        set low [expr {min($low, [lindex $range $offset])}]
        set high [expr {max($high, [lindex $range [expr {$offset + 1}]])}]
        set sum [expr {$sum + [lindex $range [expr {$offset + 2}]]}]
        incr count [lindex $range [expr {$offset + 3}]]
      }
      lappend figures [expr {$high - $low}] [expr {$sum / $count}] $low $high
    }
    lassign $figures slow_skew slow_mean slow_low slow_high fast_skew fast_mean
    set crowd 0.0
    dict for {tap range} $ranges {
      set crowd [expr {$crowd + max(0.0, $slow_low + $::trim_window - [lindex $range 0]) + \
        max(0.0, [lindex $range 1] - $slow_high + $::trim_window)}]
    }
    set scaled [expr {$fast_skew * $slow_mean / $fast_mean}]
    return [list $slow_skew $scaled [expr {max($slow_skew, $scaled + 0.015) + 0.25 * $crowd}]]
  }

  # Taps within the window of the earliest (sense -1) or latest (sense 1) arrival
  proc extremes {ranges offset sense} {
    set values [lmap range [dict values $ranges] {lindex $range $offset}]
    set edge [expr {$sense > 0 ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    set found {}
    dict for {tap range} $ranges {
      if {$sense * ([lindex $range $offset] - $edge) >= -$::trim_window} {
        lappend found $tap
      }
    }
    return $found
  }

  if {[dict size $trim_sinks]} {
    set ranges [dict create]
    set ways [dict create]
    set gate_of [dict create]
    dict for {tap pins} $trim_sinks {
      dict set ranges $tap [tap_range $pins]
      set drive [[[[[$block findInst $tap] findITerm A] getNet] getFirstOutput] getInst]
      set delays {}
      while {[regexp {_delay_[0-9]+_[0-9]+$} [$drive getName]]} {
        lappend delays $drive
        set drive [[[[$drive findITerm A] getNet] getFirstOutput] getInst]
      }
      set stage [[[[$drive findITerm A] getNet] getFirstOutput] getInst]
      set head [[[[$stage findITerm A] getNet] getFirstOutput] getInst]
      dict set gate_of $tap [[[[$head findITerm A] getNet] getFirstOutput] getInst]
      set gates {}
      foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
          lappend gates [$iterm getInst]
        }
      }
      dict set ways $tap [concat [list $drive [$block findInst $tap] $stage $head] $delays $gates]
    }
    lassign [trim_figures $ranges] skew scaled cost
    utl::info FLW 977 [format "Clock trim: %d taps, register skew %.3f ns at the slow corner, %.3f ns scaled from the fast." \
      [dict size $ranges] $skew $scaled]
    for {set step 0} {$step < 40} {incr step} {
      set candidates {}
      foreach {offset direction} {0 1 1 -1 4 1 5 -1} {
        foreach tap [extremes $ranges $offset [expr {-$direction}]] {
          lappend candidates $tap $direction [lindex [dict get $ranges $tap] [expr {8 + $offset / 4 * 2 + $offset % 4}]]
        }
      }
      set best {}
      foreach {tap direction pin} $candidates {
        # The cells on the tap's way back to its gate (third stage, tap, second stage and head), and
        # the builder's leaf and the level above it for the register that sets the tap's range
        foreach cell [concat [dict get $ways $tap] [leaf_way $pin]] {
          set master [[$cell getMaster] getName]
          if {[regexp {_delay_[0-9]+_[0-9]+$} [$cell getName]]} {
            set sizes $delay_sizes
          } elseif {[string match *sdlclkp* $master]} {
            set sizes $gate_sizes
          } elseif {[string match *clkbuf* $master]} {
            set sizes $leaf_sizes
          } else {
            set sizes $trim_sizes
          }
          set position [lsearch $sizes $master]
          set next [expr {$position + $direction}]
          if {$position < 0 || $next < 0 || $next >= [llength $sizes]} {
            continue
          }
          $cell setDoNotTouch 0
          replace_cell [$cell getName] [lindex $sizes $next]
          set output [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
          set slew_ok 1
          foreach pin_to_check [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
            if {[get_property $pin_to_check slew_max] > 0.9} {
              set slew_ok 0
            }
          }
          # A new size changes the load on the cell's own driver too, so every tap behind that driver
          # is measured again, such as a whole group for a third stage
          set input [$cell findITerm A]
          if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
          }
          set feeder [[[$input getNet] getFirstOutput] getInst]
          set trial $ranges
          set affected 0
          dict for {other way} $ways {
            if {$cell in $way || $feeder in $way || $feeder eq [dict get $gate_of $other]} {
              dict set trial $other [tap_range [dict get $trim_sinks $other]]
              incr affected
            }
          }
          if {!$affected} {
            dict set trial $tap [tap_range [dict get $trim_sinks $tap]]
          }
          lassign [trim_figures $trial] trial_skew trial_scaled trial_cost
          replace_cell [$cell getName] $master
          $cell setDoNotTouch 1
          if {$slew_ok && $trial_cost < $cost - 0.002 && ($best eq {} || $trial_cost < [lindex $best 2])} {
            set best [list $cell [lindex $sizes $next] $trial_cost $trial $trial_skew $trial_scaled]
          }
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best cell master cost ranges skew scaled
      $cell setDoNotTouch 0
      replace_cell [$cell getName] $master
      $cell setDoNotTouch 1
      utl::info FLW 978 [format "Clock trim: %s to %s, register skew %.3f ns at the slow corner, %.3f ns scaled from the fast." \
        [$cell getName] $master $skew $scaled]
    }
    foreach {offset corner} {0 slow 4 fast} {
      set earliest [lindex [lsort -real -index 1 [lmap {tap range} $ranges {list $tap [lindex $range $offset]}]] 0]
      set latest [lindex [lsort -real -index 1 [lmap {tap range} $ranges {list $tap [lindex $range [expr {$offset + 1}]]}]] end]
      utl::info FLW 957 [format "Clock trim ends with %s at %.3f ns and %s at %.3f ns at the %s corner." \
        {*}$earliest {*}$latest $corner]
    }
  }

  # Repair
  # Global routing stays open across the repair, so that the router replans only what changed.
  # New and changed nets are timed on estimated wires, which read slew on long nets into the
  # SRAMs up to 7% low against the extraction. Slew and load limits therefore keep 10% in hand,
  # and hold 30 ps. At the grade's 10.172 ns, setup is repaired to zero with the same 30 ps in hand.
  set_dont_use $::env(ECO_DONT_USE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source $flow_dir/pre_global_route.tcl
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.03 -skip_cell_moves -skip_placing_again -skip_last_gasp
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
