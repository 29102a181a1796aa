# Spare cells for later metal-only changes

source [file join [file dirname [info script]] release_fences.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set spare_masters {nand2_1 nor2_1 inv_1 inv_2 mux2_1 a21oi_1 o21ai_1 buf_2 sdfrtp_1}
set spare_clusters $::env(SPARE_CLUSTERS)
set reach 150.0

# An x1 gate drives about 150 um of wire within the transition limit at the slow corner. Reach is
# the straight distance from a logic cell's centre to the centre of the nearest cluster. A routed
# wire runs up to 1.4 times as far, so a connection near the edge of the reach takes the cluster's
# buf_2 along. The clusters are planned 5 um short of the reach, because the legalizer and the
# resize stage still move cells after this step.
set allowance 15.0

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cluster shape
# Two rows of five cells, each row centred on the cluster's point. The tie keeps a free site on
# either side (see cell_padding.tcl).
set site 0.46
set row_height 2.72
set rows_of_cells [list [concat conb_1 [lrange $spare_masters 0 3]] [lrange $spare_masters 4 end]]
set offsets {}
set half_width 0.0
foreach row_cells $rows_of_cells line {0 1} {
  set widths {}
  foreach name $row_cells {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
      utl::error FLW 822 "No master sky130_fd_sc_hd__$name."
    }
    set width [to_microns [$master getWidth]]
    lappend widths [expr {$name eq "conb_1" ? $width + 2 * $site : $width}]
  }
  set row_width [::tcl::mathop::+ {*}$widths]
  set half_width [expr {max($half_width, $row_width / 2)}]
  set left [expr {$site * round(-$row_width / 2 / $site)}]
  foreach name $row_cells width $widths {
    set pad [expr {$name eq "conb_1" ? $site : 0.0}]
    dict set offsets $name [list [expr {$left + $pad}] [expr {$line * $row_height}] \
      [expr {$left + $width / 2}] [expr {($line + 0.5) * $row_height}]]
    set left [expr {$left + $width}]
  }
}

set radius [expr {$reach - $allowance}]

# Macro keep-outs with halo
set clearance 5.0
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0.0 : max([to_microns [$halo xMin]], [to_microns [$halo yMin]])}]
    lappend blocked [list [expr {[to_microns [$box xMin]] - $grow}] [expr {[to_microns [$box yMin]] - $grow}] \
      [expr {[to_microns [$box xMax]] + $grow}] [expr {[to_microns [$box yMax]] + $grow}]]
  }
}

# Logic cells
set core [$block getCoreArea]
set core_box [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
  [to_microns [$core xMax]] [to_microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
namespace eval ::spare {
  variable bin 10.0
}
set ::spare::radius $radius
foreach name {cell_x cell_y cell_bin cells_in left uncovered cover} {
  array unset ::spare::$name
}
# Global placement leaves some cells over the macros, and the legalizer will move them to the
# nearest edge of the keep-out, so they are counted there.
set logic_count 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {tap|fill|decap|diode} [$master getName]] || [string match spare_* [$inst getName]]
      || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([to_microns [$box xMin]] + [to_microns [$box xMax]]) / 2}]
  set y [expr {([to_microns [$box yMin]] + [to_microns [$box yMax]]) / 2}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      incr moved
    }
  }
  set key [expr {int($x / $::spare::bin)}],[expr {int($y / $::spare::bin)}]
  set ::spare::cell_x($logic_count) $x
  set ::spare::cell_y($logic_count) $y
  set ::spare::cell_bin($logic_count) $key
  lappend ::spare::cells_in($key) $logic_count
  set ::spare::uncovered($logic_count) 1
  set ::spare::cover($logic_count) 0
  incr ::spare::left($key)
  incr logic_count
}
if {$logic_count == 0} {
  utl::error FLW 824 "No placed logic cells to cover with spares."
}

# The clock tree script puts each clock's root buffer 10 um inside its pin after this step, so those
# places count as logic too
foreach port {core_clk host_clk} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set x [to_microns $pin_x]
  set y [expr {[to_microns $pin_y] + 10.0}]
  set key [expr {int($x / $::spare::bin)}],[expr {int($y / $::spare::bin)}]
  set ::spare::cell_x($logic_count) $x
  set ::spare::cell_y($logic_count) $y
  set ::spare::cell_bin($logic_count) $key
  lappend ::spare::cells_in($key) $logic_count
  set ::spare::uncovered($logic_count) 1
  set ::spare::cover($logic_count) 0
  incr ::spare::left($key)
  incr logic_count
}

# Cells within reach of a point
proc ::spare::near {x y} {
  variable bin
  variable radius
  variable cell_x
  variable cell_y
  variable cells_in
  set span [expr {int(ceil($radius / $bin)) + 1}]
  set column [expr {int($x / $bin)}]
  set line [expr {int($y / $bin)}]
  set found {}
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key [expr {$column + $dx}],[expr {$line + $dy}]
      if {![info exists cells_in($key)]} {
        continue
      }
      foreach id $cells_in($key) {
        if {hypot($cell_x($id) - $x, $cell_y($id) - $y) <= $radius} {
          lappend found $id
        }
      }
    }
  }
  return $found
}

# Uncovered cells about a point, counted by bin for speed
set ::spare::disc {}
set span [expr {int($radius / $::spare::bin)}]
for {set dx -$span} {$dx <= $span} {incr dx} {
  for {set dy -$span} {$dy <= $span} {incr dy} {
    if {hypot($dx, $dy) <= $span} {
      lappend ::spare::disc $dx $dy
    }
  }
}

proc ::spare::gain {x y} {
  variable bin
  variable disc
  variable left
  set column [expr {int($x / $bin)}]
  set line [expr {int($y / $bin)}]
  set count 0
  foreach {dx dy} $disc {
    set key [expr {$column + $dx}],[expr {$line + $dy}]
    if {[info exists left($key)]} {
      incr count $left($key)
    }
  }
  return $count
}

# Fences
# A fence takes spares only while its cells fill under 70% of it, and a cluster lies wholly inside a
# fence or wholly outside.
set fences {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    set box [list [to_microns [$boundary xMin]] [to_microns [$boundary yMin]] \
      [to_microns [$boundary xMax]] [to_microns [$boundary yMax]]]
    set used 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
      }
    }
    lassign $box x0 y0 x1 y1
    set fill [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
    lappend fences [list $box $region [expr {$fill < 0.7}]]
  }
}

# Candidate points
# Every row, so that the narrow strips beside the macros get points, and every 20 um across. The
# point of a cluster is its centre.
set pitch 20.0
set candidates {}
for {set x [expr {$core_left + $half_width + $clearance}]} {$x <= $core_right - $half_width - $clearance} \
    {set x [expr {$x + $pitch}]} {
  set x [expr {$core_left + $site * round(($x - $core_left) / $site)}]
  for {set y $core_bottom} {$y <= $core_top - 2 * $row_height} {set y [expr {$y + $row_height}]} {
    set footprint [list [expr {$x - $half_width - $clearance}] [expr {$y - $clearance}] \
      [expr {$x + $half_width + $clearance}] [expr {$y + 2 * $row_height + $clearance}]]
    lassign $footprint fx0 fy0 fx1 fy1
    set free 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$fx0 < $bx1 && $bx0 < $fx1 && $fy0 < $by1 && $by0 < $fy1} {
        set free 0
        break
      }
    }
    foreach fence $fences {
      lassign $fence box region open
      lassign $box bx0 by0 bx1 by1
      set inside [expr {$bx0 <= $fx0 && $fx1 <= $bx1 && $by0 <= $fy0 && $fy1 <= $by1}]
      set apart [expr {$fx1 <= $bx0 || $bx1 <= $fx0 || $fy1 <= $by0 || $by1 <= $fy0}]
      if {!$apart && !($inside && $open)} {
        set free 0
      }
    }
    if {$free} {
      lappend candidates [list $x [expr {$y + $row_height}]]
    }
  }
}

# Greedy cover
# Each round takes the point that reaches the most logic cells still short of the wanted number of
# clusters. Once every cell has one cluster within reach, the rest go where logic is densest.
# Gains only fall as cells are covered, so a stale gain is recomputed only when it reaches the top.
set chosen {}
set level 1
set separation 40.0
while {[llength $chosen] < $spare_clusters} {
  set queue {}
  foreach point $candidates {
    lassign $point x y
    lappend queue [list [::spare::gain $x $y] $x $y]
  }
  set queue [lsort -integer -index 0 $queue]
  while {[array size ::spare::uncovered] && [llength $chosen] < $spare_clusters && [llength $queue]} {
    lassign [lindex $queue end] stale x y
    set queue [lrange $queue 0 end-1]
    set fresh [::spare::gain $x $y]
    if {[llength $queue] && $fresh < [lindex $queue end 0]} {
      set position [lsearch -bisect -integer -index 0 $queue $fresh]
      set queue [linsert $queue [expr {$position + 1}] [list $fresh $x $y]]
      continue
    }
    if {$fresh == 0} {
      break
    }
    set crowded 0
    foreach taken $chosen {
      if {abs([lindex $taken 0] - $x) + abs([lindex $taken 1] - $y) < $separation} {
        set crowded 1
        break
      }
    }
    set reached [::spare::near $x $y]
    set added 0
    foreach id $reached {
      incr added [info exists ::spare::uncovered($id)]
    }
    if {$crowded || $added == 0} {
      continue
    }
    lappend chosen [list $x $y]
    foreach id $reached {
      if {[incr ::spare::cover($id)] >= $level && [info exists ::spare::uncovered($id)]} {
        unset ::spare::uncovered($id)
        incr ::spare::left($::spare::cell_bin($id)) -1
      }
    }
  }

  # Repair
  # Greedy cover can leave a few cells at the core's edges out of reach. The cluster whose loss
  # uncovers the fewest cells then moves to the point, near a cell still out of reach, that reaches
  # the most uncovered cells, as long as fewer cells are left out of reach than before.
  if {$level == 1} {
    for {set round 0} {$round < 60 && [array size ::spare::uncovered]} {incr round} {
      set weakest {}
      foreach point $chosen {
        set alone 0
        foreach id [::spare::near {*}$point] {
          incr alone [expr {$::spare::cover($id) == 1}]
        }
        if {$weakest eq {} || $alone < [lindex $weakest 0]} {
          set weakest [list $alone $point]
        }
      }
      lassign $weakest alone point
      set before [array size ::spare::uncovered]
      foreach id [::spare::near {*}$point] {
        if {[incr ::spare::cover($id) -1] == 0} {
          set ::spare::uncovered($id) 1
          incr ::spare::left($::spare::cell_bin($id))
        }
      }
      set target [lindex [array names ::spare::uncovered] 0]
      set best {}
      foreach candidate $candidates {
        lassign $candidate x y
        if {hypot($x - $::spare::cell_x($target), $y - $::spare::cell_y($target)) > $radius} {
          continue
        }
        set gain [::spare::gain $x $y]
        if {$best eq {} || $gain > [lindex $best 0]} {
          set best [list $gain $x $y]
        }
      }
      set relocated [lreplace $chosen [lsearch -exact $chosen $point] [lsearch -exact $chosen $point]]
      set next [expr {$best eq {} ? $point : [lrange $best 1 2]}]
      foreach id [::spare::near {*}$next] {
        if {[incr ::spare::cover($id)] == 1 && [info exists ::spare::uncovered($id)]} {
          unset ::spare::uncovered($id)
          incr ::spare::left($::spare::cell_bin($id)) -1
        }
      }
      lappend relocated $next
      set chosen $relocated
      if {[array size ::spare::uncovered] > $before} {
        # The move lost more than it gained, so it is taken back
        foreach id [::spare::near {*}$next] {
          if {[incr ::spare::cover($id) -1] == 0} {
            set ::spare::uncovered($id) 1
            incr ::spare::left($::spare::cell_bin($id))
          }
        }
        foreach id [::spare::near {*}$point] {
          if {[incr ::spare::cover($id)] == 1 && [info exists ::spare::uncovered($id)]} {
            unset ::spare::uncovered($id)
            incr ::spare::left($::spare::cell_bin($id)) -1
          }
        }
        set chosen [lreplace $chosen end end $point]
      }
      if {[array size ::spare::uncovered] >= $before} {
        break
      }
    }
  }

  if {$level == 1} {
    if {[array size ::spare::uncovered]} {
      set id [lindex [array names ::spare::uncovered] 0]
      utl::error FLW 825 [format "%d clusters leave %d logic cells out of reach, for example the cell at\
        (%.1f, %.1f)." [llength $chosen] [array size ::spare::uncovered] $::spare::cell_x($id) $::spare::cell_y($id)]
    }
    set covering [llength $chosen]
  }
  if {[llength $chosen] < $spare_clusters && ![llength $queue]} {
    utl::error FLW 821 "No free point left for spare cluster [expr {[llength $chosen] + 1}] of $spare_clusters."
  }
  incr level
  for {set id 0} {$id < $logic_count} {incr id} {
    if {$::spare::cover($id) < $level} {
      set ::spare::uncovered($id) 1
      incr ::spare::left($::spare::cell_bin($id))
    }
  }
}

# Bands and fences
# Clusters are counted by the band they stand in, between and beside the macro rows, or by fence.
set macro_rows {}
foreach box [lsort -real -index 1 $blocked] {
  lassign $box x0 y0 x1 y1
  if {[llength $macro_rows] && $y0 < [lindex $macro_rows end 1]} {
    lset macro_rows end 1 [expr {max($y1, [lindex $macro_rows end 1])}]
  } else {
    lappend macro_rows [list $y0 $y1]
  }
}
set bands [list [list "south band" $core_bottom [lindex $macro_rows 0 0]]]
for {set index 0} {$index < [llength $macro_rows]} {incr index} {
  set row [lindex $macro_rows $index]
  lappend bands [list "macro row [expr {$index + 1}]" {*}$row]
  if {$index + 1 < [llength $macro_rows]} {
    lappend bands [list "channel [expr {$index + 1}]" [lindex $row 1] [lindex $macro_rows $index+1 0]]
  } else {
    lappend bands [list "north edge" [lindex $row 1] $core_top]
  }
}

# Cells and ties
# Inputs are tied low by the cluster's conb_1 and the flop's reset high, and outputs stay open. The
# flop is left free of dont_touch, which would stop the tree builder in a later change that clocks
# it. Cells of a cluster inside a fence join the fence's group, because the detailed placer moves
# every other cell out of an exclusive region.
set chosen [lsort -real -index 0 [lsort -real -index 1 $chosen]]
set spares {}
set tally [dict create]
set cluster 0
foreach point $chosen {
  lassign $point x middle
  set y [expr {$middle - $row_height}]
  set group NULL
  set place ""
  foreach fence $fences {
    lassign $fence box region open
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x && $x <= $bx1 && $by0 <= $middle && $middle <= $by1} {
      set place [$region getName]
      set groups [$region getGroups]
      set group [expr {[llength $groups] ? [lindex $groups 0] : [$block findGroup [$region getName]]}]
      if {$group eq "NULL"} {
        utl::error FLW 826 "Fence [$region getName] has no group to take spare cluster $cluster."
      }
    }
  }
  if {$place eq ""} {
    foreach band $bands {
      if {$middle >= [lindex $band 1] && $middle < [lindex $band 2]} {
        set place [lindex $band 0]
        break
      }
    }
  }
  dict incr tally $place

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_lo]
  set high [odb::dbNet_create $block spare_${cluster}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list conb_1 $tie]
  foreach name $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$name] spare_${cluster}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
      }
    }
    lappend members $name $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  foreach {name inst} $members {
    lassign [dict get $offsets $name] left bottom centre_x centre_y
    $inst setLocation [expr {round(($x + $left) * $units)}] [expr {round(($y + $bottom) * $units)}]
    $inst setPlacementStatus PLACED
    if {$name ne "sdfrtp_1"} {
      $inst setDoNotTouch 1
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend spares $inst
  }
  incr cluster
}
global_connect

# Reach check
# Measured on the cells' centres as placed here, ahead of legalization.
set boxes {}
for {set index 0} {$index < $cluster} {incr index} {
  set xs {}
  set ys {}
  foreach inst [lrange $spares [expr {$index * 10}] [expr {$index * 10 + 9}]] {
    set box [$inst getBBox]
    lappend xs [expr {([to_microns [$box xMin]] + [to_microns [$box xMax]]) / 2}]
    lappend ys [expr {([to_microns [$box yMin]] + [to_microns [$box yMax]]) / 2}]
  }
  lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set worst 0.0
set worst_cell 0
for {set id 0} {$id < $logic_count} {incr id} {
  set x $::spare::cell_x($id)
  set y $::spare::cell_y($id)
  set best Inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {hypot($x - ($x0 + $x1) / 2, $y - ($y0 + $y1) / 2)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell $id
  }
}
if {$worst > $reach} {
  utl::error FLW 827 [format "The logic cell at (%.1f, %.1f) lies %.1f um from the nearest spare cluster,\
    over %.0f um." $::spare::cell_x($worst_cell) $::spare::cell_y($worst_cell) $worst $reach]
}

set counts {}
foreach {place count} $tally {
  lappend counts "$place $count"
}
utl::info FLW 823 [format "%d spare cells in %d clusters, %d of them needed to reach all %d logic cells\
  (%d counted at a macro's edge)." [llength $spares] $cluster $covering $logic_count $moved]
utl::info FLW 828 [format "Worst reach %.1f um at (%.1f, %.1f), limit %.0f um. Clusters by place: %s." $worst \
  $::spare::cell_x($worst_cell) $::spare::cell_y($worst_cell) $reach [join $counts ", "]]
