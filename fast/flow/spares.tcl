# Spare cells for later metal-only changes

# The flow sources this file inside a procedure, and logic_near shares these
global density bin units

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set spare_masters {nand2_1 nor2_1 inv_1 inv_2 mux2_1 a21oi_1 o21ai_1 buf_2 sdfrtp_1}
set spare_clusters 52

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Bands
# The south band lies below the lowest macro row and the channel between it and the row above. Both
# keep 10 um from the macros and the core's edge.
set margin 10.0
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
  }
}
set merged {}
foreach row [lsort -real -index 0 $rows] {
  if {[llength $merged] && [lindex $row 0] < [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $row 1], [lindex $merged end 1])}]
  } else {
    lappend merged $row
  }
}
if {[llength $merged] < 2} {
  utl::error FLW 820 "Spares need two macro rows, found [llength $merged]."
}
set core [$block getCoreArea]
set left [expr {[to_microns [$core xMin]] + $margin}]
set right [expr {[to_microns [$core xMax]] - $margin}]
set bands [list \
  [list $left [expr {[to_microns [$core yMin]] + $margin}] $right [expr {[lindex $merged 0 0] - $margin}]] \
  [list $left [expr {[lindex $merged 0 1] + $margin}] $right [expr {[lindex $merged 1 0] - $margin}]]]

# Logic density in 50 um bins
set bin 50.0
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {int([to_microns [$box xMin]] / $bin)}],[expr {int([to_microns [$box yMin]] / $bin)}]
  dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc logic_near {x y} {
  global density bin units
  set column [expr {int($x / $bin)}]
  set row [expr {int($y / $bin)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $density $key] && [dict get $density $key] >= 0.10 * $bin * $bin * $units * $units} {
        return 1
      }
    }
  }
  return 0
}

# Grid
# Only points with logic about them take a cluster, so that a later change finds spares near the
# gates it mends. The pitch is the widest that gives enough such points, and the clusters take an
# even share of them.
for {set pitch 400.0} {$pitch > 20.0} {set pitch [expr {$pitch * 0.95}]} {
  set points {}
  foreach box $bands {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
        if {[logic_near $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  if {[llength $points] >= $spare_clusters} {
    break
  }
}
if {[llength $points] < $spare_clusters} {
  utl::error FLW 821 "[llength $points] grid points with logic near, $spare_clusters clusters needed."
}
set chosen {}
for {set index 0} {$index < $spare_clusters} {incr index} {
  lappend chosen [lindex $points [expr {$index * [llength $points] / $spare_clusters}]]
}

# Cells and ties
# Inputs are tied low by the cluster's conb_1 and the flop's reset high, and outputs stay open. The
# flop is left free of dont_touch, which would stop the tree builder in a later change that clocks
# it. The detailed placer puts every cell on a free site.
set spares {}
set cluster 0
foreach point $chosen {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_lo]
  set high [odb::dbNet_create $block spare_${cluster}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]
  foreach name $spare_masters {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
      utl::error FLW 822 "No master sky130_fd_sc_hd__$name."
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
      }
    }
    lappend members $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Two rows of five about the grid point
  set index 0
  foreach inst $members {
    $inst setLocation [expr {round(($x + ($index % 5 - 2) * 4.0) * $units)}] \
      [expr {round(($y + ($index / 5) * 2.72) * $units)}]
    $inst setPlacementStatus PLACED
    if {![string match *sdfrtp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
    incr index
  }
  incr cluster
}
global_connect

utl::info FLW 823 [format "%d spare cells in %d clusters at a pitch of %.0f um." [llength $spares] $cluster $pitch]
