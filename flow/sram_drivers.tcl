# Address drivers at the SRAM pins

# The SRAM address pins allow 0.04 ns of slew, measured from 10 to 90%, which is 0.030 ns in the
# cells' measure from 20 to 80%. The strongest approved inverter only comes near that within a few
# microns of the pin and with a sharp input. Each clkinv_8 of the wrappers is placed at the keep-out edge
# facing its pin, on a free legal site, and fixed, and the buf_8 that feeds it goes right beside it.
# The script runs twice. Before the floorplan's timing repair it only marks the pairs and the nets
# between them and the macro as untouchable, since repair would shrink the buffers and move them
# off to the logic. After the taps, with the macros in place, it places them.

set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Drivers by query
set drivers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {} / .} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkinv_8" \
      && [regexp {\.u_addr[01]_inv\[[0-9]+\]\.u_inv$} $name]} {
    lappend drivers $inst
  }
}
if {[llength $drivers] == 0} {
  utl::error FLW 920 "No SRAM address drivers found."
}
set feeders [dict create]
foreach inst $drivers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  set input [[$inst findITerm A] getNet]
  set feeder {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  set name [string map {\\ {} / .} [expr {$feeder eq {} ? {} : [$feeder getName]}]]
  if {![regexp {\.u_addr[01]_buf\[[0-9]+\]\.u_buf$} $name]} {
    utl::error FLW 926 "[$inst getName] is not fed by its wrapper's address buffer."
  }
  $feeder setDoNotTouch 1
  $input setDoNotTouch 1
  dict set feeders $inst $feeder
}

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isFixed]} {
    incr placed_macros
  }
}
if {$placed_macros == 0} {
  utl::info FLW 925 "[llength $drivers] SRAM address drivers and their buffers kept from repair."
  return
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Free sites per row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [$box yMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fits {x y width height rows taken} {
  # A legal spot lies on one row piece and overlaps no placed cell
  set row_found {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site_width
    if {$row_y == $y && $x >= $row_x0 && $x + $width <= $row_x1 && ($x - $row_x0) % $site_width == 0} {
      set row_found $row
      break
    }
  }
  if {$row_found eq {}} {
    return {}
  }
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return {}
    }
  }
  return $row_found
}

proc snap_to_row {x y width rows} {
  # Nearest site on a row piece at height y that holds the whole cell
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site_width
    if {$row_y != $y || $row_x1 - $row_x0 < $width} {
      continue
    }
    set snapped [expr {$row_x0 + $site_width * round(double($x - $row_x0) / $site_width)}]
    set snapped [expr {max($row_x0, min($snapped, $row_x0 + $site_width * (($row_x1 - $row_x0 - $width) / $site_width)))}]
    if {$best eq {} || abs($snapped - $x) < abs($best - $x)} {
      set best $snapped
    }
  }
  return $best
}

proc nearest_row_y {target rows direction} {
  # Row bottom nearest the target, above it for direction 1, below it for -1, either for 0
  set best {}
  foreach row $rows {
    set y [lindex $row 0]
    set top [lindex $row 5]
    if {$direction > 0 && $y < $target} continue
    if {$direction < 0 && $top > $target} continue
    if {$best eq {} || abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  return $best
}

proc free_spot {x y width height step side rows taken} {
  # Along the edge first, then one cell further out
  lassign $step step_x step_y
  set out_x [expr {$side eq "west" ? -$width : ($side eq "east" ? $width : 0)}]
  set out_y [expr {$side eq "south" ? -$height : ($side eq "north" ? $height : 0)}]
  for {set ring 0} {$ring < 4} {incr ring} {
    for {set k 0} {$k < 81} {incr k} {
      set offset [expr {(($k + 1) / 2) * ($k % 2 ? 1 : -1)}]
      set try_x [expr {$x + $offset * $step_x + $ring * $out_x}]
      set try_y [expr {$y + $offset * $step_y + $ring * $out_y}]
      set try_x [snap_to_row $try_x $try_y $width $rows]
      if {$try_x eq {}} {
        continue
      }
      set row [fits $try_x $try_y $width $height $rows $taken]
      if {$row ne {}} {
        return [list $try_x $try_y [lindex $row 3]]
      }
    }
  }
  return {}
}

set farthest 0.0
foreach inst $drivers {
  set output [$inst findITerm Y]
  set pin {}
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq {}} {
    utl::error FLW 921 "[$inst getName] drives no SRAM pin."
  }

  # Side of the macro that the pin is on
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [dict create \
    west [expr {$pin_x - [$macro xMin]}] \
    east [expr {[$macro xMax] - $pin_x}] \
    south [expr {$pin_y - [$macro yMin]}] \
    north [expr {[$macro yMax] - $pin_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo_x_dbu [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
  set halo_y_dbu [expr {round($halo_y * [$block getDbUnitsPerMicron])}]

  # First spot, then the nearest free one along the edge
  switch $side {
    west {
      set x [expr {[$macro xMin] - $halo_x_dbu - $width}]
      set y [nearest_row_y [expr {$pin_y - $height / 2}] $rows 0]
      set step [list 0 $height]
    }
    east {
      set x [expr {[$macro xMax] + $halo_x_dbu}]
      set y [nearest_row_y [expr {$pin_y - $height / 2}] $rows 0]
      set step [list 0 $height]
    }
    south {
      set x [expr {$pin_x - $width / 2}]
      set y [nearest_row_y [expr {[$macro yMin] - $halo_y_dbu}] $rows -1]
      set step [list $site_width 0]
    }
    north {
      set x [expr {$pin_x - $width / 2}]
      set y [nearest_row_y [expr {[$macro yMax] + $halo_y_dbu}] $rows 1]
      set step [list $site_width 0]
    }
  }
  if {$y eq {}} {
    utl::error FLW 922 "No row near the $side pin of [[$pin getInst] getName] for [$inst getName]."
  }

  set spot [free_spot $x $y $width $height $step $side $rows $taken]
  if {$spot eq {}} {
    utl::error FLW 923 "No free site near the $side pin of [[$pin getInst] getName] for [$inst getName]."
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

  # Buffer right behind the inverter, away from the macro, so that the inverters keep the places
  # along the edge nearest their pins
  set feeder [dict get $feeders $inst]
  set feeder_width [[$feeder getMaster] getWidth]
  set start_y $y
  switch $side {
    west { set start_x [expr {$x - $feeder_width}] }
    east { set start_x [expr {$x + $width}] }
    south {
      set start_x $x
      set start_y [expr {$y - $height}]
    }
    north {
      set start_x $x
      set start_y [expr {$y + $height}]
    }
  }
  set spot [free_spot $start_x $start_y $feeder_width $height [list $site_width 0] $side $rows $taken]
  if {$spot eq {}} {
    utl::error FLW 927 "No free site beside [$inst getName] for [$feeder getName]."
  }
  lassign $spot feeder_x feeder_y orient
  $feeder setOrient $orient
  $feeder setLocation $feeder_x $feeder_y
  $feeder setPlacementStatus FIRM
  lappend taken [list $feeder_x $feeder_y [expr {$feeder_x + $feeder_width}] [expr {$feeder_y + $height}]]

  set output_box [$output getBBox]
  set reach [microns [expr {abs(([$output_box xMin] + [$output_box xMax]) / 2 - $pin_x) \
    + abs(([$output_box yMin] + [$output_box yMax]) / 2 - $pin_y)}]]
  set farthest [expr {max($farthest, $reach)}]
}

utl::info FLW 924 [format "%d SRAM address drivers and their buffers placed, at most %.1f um from their pins." \
  [llength $drivers] $farthest]
