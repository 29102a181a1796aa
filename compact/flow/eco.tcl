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

# Register clock pins under each tap
set block [ord::get_db_block]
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
# Arrivals are read to the femtosecond, as the clock check reads them, so that the trim and the
# check see the same skew.
proc tap_range {pins} {
  set range {}
  set extremes {}
  foreach scene {ss_100C_1v60 ff_n40C_1v95} {
    set values {}
    set low {}
    set high {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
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

# Skew at the slow corner, and the fast corner's skew scaled by the ratio of the mean insertions,
# which must not exceed it. The scaled skew carries 15 ps in hand, so that the fast corner's share
# stays below the slow corner's within the tolerance of the passes.
# Where two taps share the earliest or latest arrival, no single step changes the skew. The cost
# therefore also counts, at a quarter weight, how far taps reach into the outer 20 ps of the slow
# corner's range, so that a step that moves one of them inwards counts. The two mean insertions
# follow the skews and the cost.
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
  return [list $slow_skew $scaled [expr {max($slow_skew, $scaled + 0.015) + 0.25 * $crowd}] $slow_mean $fast_mean]
}

proc clock_figures {} {
  if {![dict size $::trim_sinks]} {
    return {}
  }
  set ranges [dict map {tap pins} $::trim_sinks {tap_range $pins}]
  lassign [trim_figures $ranges] skew scaled cost slow_mean fast_mean
  return [dict create skew $skew scaled $scaled slow_mean $slow_mean fast_mean $fast_mean]
}

# Register hold
# Hold is judged at the data, enable and reset pins of every register and SRAM.
set register_ends [all_registers -data_pins]

proc register_hold {} {
  set worst {}
  foreach corner $::corners {
    set slacks [lmap end [find_timing_paths -path_delay min -to $::register_ends -scenes $corner \
      -group_path_count 1 -sort_by_slack] {get_property $end slack}]
    lappend worst [tcl::mathfunc::min {*}$slacks]
  }
  return $worst
}

# Ends under the floor at either corner, by corner and pin
proc hold_misses {floor} {
  set misses [dict create]
  foreach corner $::corners {
    foreach end [find_timing_paths -path_delay min -to $::register_ends -scenes $corner -slack_max $floor \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set misses [list $corner [get_full_name [get_property $end endpoint]]] [get_property $end slack]
    }
  }
  return $misses
}

if {$step eq "repair"} {
  set before [measure]
  dict set before clock [clock_figures]

  # Cells and nets as routed, fillers aside
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers

  # Cells and net pins, fillers aside
  proc layout_state {} {
    set cells [dict create]
    set net_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
      }
    }
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
          list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
      }
    }
    return [list $cells $net_pins]
  }

  # Cells added, resized, removed and moved since a state
  proc layout_changes {cells} {
    set added {}
    set resized {}
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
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
    return [dict create added $added resized $resized removed $removed moved $moved]
  }

  set original_cells [lindex [layout_state] 0]

  # Clock trim
  # The taps of the scripted tree are trimmed by size alone on the extracted wires of the routed
  # layout. In each step one cell on the way from an earliest tap back to its gate (third stage,
  # tap, second stage, head, the tap's delay cells and a bank's gate) takes the next smaller size,
  # or one on a latest tap's way the next larger, at either corner, whichever lowers the cost most,
  # and the trim stops when none does. The cost is the skew at the slow corner, or the fast
  # corner's skew scaled by the ratio of the mean insertions where that is larger, since the fast
  # corner's skew must not be a larger share. A step that takes a net over 0.9 ns of transition is
  # not taken.
  set trim_sizes {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
  set leaf_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
  set delay_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
  set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}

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

  # A step may take no register under the hold floor at either corner, the margin that hold repair
  # keeps. Ends that were already under it may not lose more than a picosecond.
  set hold_floor 0.03
  proc hold_refusal {misses trial_misses} {
    dict for {end slack} $trial_misses {
      set limit [expr {[dict exists $misses $end] ? [dict get $misses $end] - 0.001 : $::hold_floor}]
      if {$slack < $limit} {
        return [list {*}$end $slack]
      }
    }
    return {}
  }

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

  # Repair settings
  # Global routing stays open across each pass's repair, so that the router replans only what
  # changed. New and changed nets are timed on estimated wires, which read slew on long nets into
  # the SRAMs up to 7% low against the extraction, and the detours round the crowded channels added
  # 6% more on two nets. Slew and load limits therefore keep 20% in hand, and hold 30 ps. Setup is
  # repaired to zero with the same 30 ps in hand.
  set_dont_use $::env(ECO_DONT_USE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source $flow_dir/pre_global_route.tcl

  # Passes
  # The trim is judged on the wires that the last pass left, but resized cells lose their wires,
  # and a rerouted trunk net moved a tap by 0.2 ns. Each pass therefore trims, repairs and routes
  # what changed, then extracts the layout as sign-off does and measures the taps again. The trim
  # stands once the skew measured on a pass's extraction, at the slow corner and scaled from the
  # fast, is within 20 ps of what that pass's trim judged, so the clock check reads the last pass.
  set pass_limit 4
  set pass_tolerance 0.02
  set pass_dir $::env(ECO_PASS_DIR)
  set extract_threads [expr {max(1, $::env(ECO_THREADS) / 2)}]
  set passes {}
  set rerouted_all {}
  set settled 0
  for {set pass 1} {$pass <= $pass_limit && !$settled} {incr pass} {
    set pass_start [clock seconds]
    lassign [layout_state] cells net_pins

    # Trim steps
    # A build without the scripted tree has no taps, and its single pass only repairs.
    set trimmed 0
    if {[dict size $ranges]} {
      lassign [trim_figures $ranges] skew scaled cost
      utl::info FLW 977 [format "Clock trim, pass %d: %d taps, register skew %.3f ns at the slow corner, %.3f ns scaled from the fast." \
        $pass [dict size $ranges] $skew $scaled]
      set misses [hold_misses $hold_floor]
      set refused [dict create]
      for {set trim_step 0} {$trim_step < 40} {incr trim_step} {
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
            if {$slew_ok && $trial_cost < $cost - 0.002 && ($best eq {} || $trial_cost < [lindex $best 2])} {
              set trial_misses [hold_misses $hold_floor]
              set refusal [hold_refusal $misses $trial_misses]
              if {$refusal eq {}} {
                set best [list $cell [lindex $sizes $next] $trial_cost $trial $trial_skew $trial_scaled $trial_misses]
              } elseif {![dict exists $refused [$cell getName] [lindex $sizes $next]]} {
                dict set refused [$cell getName] [lindex $sizes $next] 1
                utl::info FLW 983 [format "Clock trim: %s to %s refused, hold slack %.3f ns at %s at %s." \
                  [$cell getName] [lindex $sizes $next] [lindex $refusal 2] [lindex $refusal 1] [lindex $refusal 0]]
              }
            }
            replace_cell [$cell getName] $master
            $cell setDoNotTouch 1
          }
        }
        if {$best eq {}} {
          break
        }
        lassign $best cell master cost ranges skew scaled misses
        $cell setDoNotTouch 0
        replace_cell [$cell getName] $master
        $cell setDoNotTouch 1
        incr trimmed
        utl::info FLW 978 [format "Clock trim: %s to %s, register skew %.3f ns at the slow corner, %.3f ns scaled from the fast." \
          [$cell getName] $master $skew $scaled]
      }
      foreach {offset corner} {0 slow 4 fast} {
        set earliest [lindex [lsort -real -index 1 [lmap {tap range} $ranges {list $tap [lindex $range $offset]}]] 0]
        set latest [lindex [lsort -real -index 1 [lmap {tap range} $ranges {list $tap [lindex $range [expr {$offset + 1}]]}]] end]
        utl::info FLW 957 [format "Clock trim ends with %s at %.3f ns and %s at %.3f ns at the %s corner." \
          {*}$earliest {*}$latest $corner]
      }
      set judged [list $skew $scaled]
    }

    # Repair
    # The first pass repairs slew, load and setup. Hold is repaired in every pass, after its trim,
    # with the clock nets held as they are.
    global_route -start_incremental
    if {$pass == 1} {
      # Input buffers at their pins
      # Repair rebuffered the register port's inputs beside the registers, which stand at the band's
      # east end, so reg_wdata's pins drove up to 490 um of wire into a buf_2, and the hand-off
      # model's port slacks strayed 33 ps from the netlist's (compact-03). A data input whose first
      # cell stands more than 100 um from its pin gets a buf_4 two rows above the pin.
      set port_reach [expr {100.0 * [$block getDbUnitsPerMicron]}]
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![regexp {^(reg|smp|res)_} [$bterm getName]]} {
          continue
        }
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        set far 0
        foreach iterm [$net getITerms] {
          set box [[$iterm getInst] getBBox]
          if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > $port_reach} {
            set far 1
          }
        }
        if {!$far} {
          continue
        }
        set port_name [$bterm getName]
        set buffer port_buffer_[string map {[ _ ] {}} $port_name]
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports $port_name]] -filter "direction == input"] {
          get_full_name $pin
        }]
        make_instance $buffer sky130_fd_sc_hd__buf_4
        make_net ${buffer}_net
        foreach pin $loads {
          disconnect_pin [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
          connect_pin ${buffer}_net $pin
        }
        connect_pin [get_full_name [get_nets -of_objects [get_ports $port_name]]] $buffer/A
        connect_pin ${buffer}_net $buffer/X
        set core [$block getCoreArea]
        [$block findInst $buffer] setLocation $pin_x [expr {[$core yMin] + 2 * $row_height}]
        [$block findInst $buffer] setPlacementStatus PLACED
        utl::info FLW 989 "$port_name drives $buffer at its pin."
      }
      repair_design -slew_margin 20 -cap_margin 20
      repair_timing -setup -setup_margin 0.03 -skip_cell_moves -skip_placing_again -skip_last_gasp
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_timing -hold -hold_margin 0.03 -hold_missed_only -skip_cell_moves -skip_placing_again
    foreach net $held {
      $net setDoNotTouch 0
    }

    # Hold buffers of the flow and of this repair
    set share [dict get [measure] hold_share]
    if {$share >= 1.0} {
      utl::error FLW 972 "Hold buffers take [format %.2f $share]% of the cell area, where 1% is the limit."
    }

    # Spare reach
    # The spare clusters were placed before the repairs after placement, and a repair buffer can
    # land just beyond the 150 um reach of every cluster (152.4 um in compact-03). Such a cell moves
    # straight towards its nearest cluster's centre until it stands 5 um inside the reach, and the
    # legalizer takes it from there.
    set spare_reach 150.0
    set spare_points [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend spare_points $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    set spare_centres {}
    dict for {cluster points} $spare_points {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      lappend spare_centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    }
    set units [$block getDbUnitsPerMicron]
    set limit [expr {($spare_reach - 5.0) * $units}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [regexp {tap|fill|decap|diode} [$master getName]] ||
          [string match spare_* [$inst getName]] || [$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest {}
      foreach point $spare_centres {
        set gap [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest eq {} || $gap < [lindex $nearest 0]} {
          set nearest [list $gap {*}$point]
        }
      }
      lassign $nearest gap spare_x spare_y
      if {$gap > $spare_reach * $units} {
        set scale [expr {$limit / $gap}]
        set new_x [expr {round($spare_x + ($x - $spare_x) * $scale - [$box dx] / 2.0)}]
        set new_y [expr {round($spare_y + ($y - $spare_y) * $scale - [$box dy] / 2.0)}]
        $inst setLocation $new_x $new_y
        utl::info FLW 988 [format "%s moved %.1f um towards its nearest spare cluster, %.1f um away." \
          [$inst getName] [expr {($gap - $limit) / $units}] [expr {$gap / $units}]]
      }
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

    # Nets whose pins changed or moved lose their wires, for the router to route them again
    set changes [layout_changes $cells]
    set touched [dict create]
    foreach cell [concat [dict get $changes added] [dict get $changes resized]] {
      dict set touched [lindex $cell 0] 1
    }
    foreach name [dict get $changes moved] {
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
    lappend rerouted_all {*}$rerouted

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

    if {![dict size $ranges]} {
      break
    }

    # Extraction of the pass
    # Both corners run side by side on a DEF of the layout as it stands, as the stage's own
    # extraction reads the final one. A pass that changed nothing keeps the last extraction.
    if {[llength $rerouted] > 0} {
      set def $pass_dir/pass.def
      write_def $def
      set jobs {}
      foreach rc {max min} {
        set log $pass_dir/pass_${pass}_$rc.log
        lappend jobs $rc $log [open |[list env EXTRACT_DB=$def EXTRACT_RC=$rc EXTRACT_SPEF=$pass_dir/pass_$rc.spef \
          EXTRACT_THREADS=$extract_threads {*}$::env(ECO_EXTRACT) >& $log] w]
      }
      foreach {rc log job} $jobs {
        if {[catch {close $job}]} {
          utl::error FLW 986 "Extraction at the $rc RC corner failed in pass $pass, see $log."
        }
      }
      read_spef -corner ss_100C_1v60 $pass_dir/pass_max.spef
      read_spef -corner ff_n40C_1v95 $pass_dir/pass_min.spef
      set ranges [dict map {tap pins} $trim_sinks {tap_range $pins}]
    }

    # Figures of the pass
    lassign [trim_figures $ranges] skew scaled cost slow_mean fast_mean
    lassign [register_hold] slow_hold fast_hold
    set resized [llength [dict get $changes resized]]
    set added [llength [dict get $changes added]]
    utl::info FLW 982 [format "Pass %d: skew %.3f ns judged, %.3f ns measured at the slow corner, %.3f and %.3f ns\
      scaled from the fast; mean insertion %.3f and %.3f ns; worst hold slack %.3f and %.3f ns at ss and ff;\
      %d trim steps, %d cells resized, %d added, %d nets rerouted, in %d s." $pass [lindex $judged 0] $skew \
      [lindex $judged 1] $scaled $slow_mean $fast_mean $slow_hold $fast_hold $trimmed $resized $added [llength $rerouted] \
      [expr {[clock seconds] - $pass_start}]]
    lappend passes [dict create pass $pass judged_skew [lindex $judged 0] skew $skew judged_scaled [lindex $judged 1] \
      scaled $scaled slow_mean $slow_mean fast_mean $fast_mean slow_hold $slow_hold fast_hold $fast_hold \
      trimmed $trimmed resized $resized added $added rerouted [llength $rerouted]]
    set settled [expr {abs($skew - [lindex $judged 0]) <= $pass_tolerance && abs($scaled - [lindex $judged 1]) <= $pass_tolerance}]
    if {!$settled && $pass < $pass_limit} {
      remove_fillers
    }
  }
  if {[llength $passes] && !$settled} {
    utl::error FLW 985 [format "The clock trim is not settled after pass %d: it measured %.3f ns at the slow corner\
      and %.3f ns scaled from the fast, where it judged %.3f and %.3f ns." $pass_limit $skew $scaled {*}$judged]
  }
  if {[llength $passes]} {
    utl::info FLW 984 "Clock trim settled in pass [llength $passes]."
  }

  # Changes against the routed layout
  set changes [layout_changes $original_cells]
  set added [dict get $changes added]
  set resized [dict get $changes resized]
  set removed [dict get $changes removed]
  set moved [dict get $changes moved]
  set rerouted [lsort -unique $rerouted_all]

  write_db $::env(ECO_OUTPUT)
  set record [open $::env(ECO_RECORD) w]
  puts $record [list before $before added $added resized $resized removed $removed moved $moved rerouted $rerouted \
    passes $passes]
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
  dict set after clock [clock_figures]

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
  foreach {figure label} {skew "register skew ss_100C_1v60 (ns)" scaled "skew scaled from ff_n40C_1v95 (ns)"
                          slow_mean "mean insertion ss_100C_1v60 (ns)" fast_mean "mean insertion ff_n40C_1v95 (ns)"} {
    if {[dict exists $after clock $figure]} {
      puts $report [format "%-36s %9.3f %9.3f" $label [dict get $before clock $figure] [dict get $after clock $figure]]
    }
  }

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

  # Clock trim passes
  # The skew read here must be within 20 ps of the last pass's, or the finish changed the tree.
  set passes [dict get $changes passes]
  set drift 0.0
  if {[llength $passes]} {
    puts $report ""
    puts $report "Clock trim passes: [llength $passes]"
    puts $report [format "  %4s %15s %15s %15s %15s %6s %8s %8s" pass "skew judged" "measured" "scaled judged" \
      "measured" steps resized rerouted]
    foreach figures $passes {
      puts $report [format "  %4d %15.3f %15.3f %15.3f %15.3f %6d %8d %8d" {*}[lmap key {pass judged_skew skew
        judged_scaled scaled trimmed resized rerouted} {dict get $figures $key}]]
    }
    set last [lindex $passes end]
    set drift [expr {max(abs([dict get $after clock skew] - [dict get $last skew]),
      abs([dict get $after clock scaled] - [dict get $last scaled]))}]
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
  if {$drift > 0.02} {
    utl::error FLW 987 [format "The final layout reads a skew %.3f ns away from the last trim pass's." $drift]
  }
}
