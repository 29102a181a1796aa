# Spare cells for later metal-only changes

# Cluster contents and count
set spare_masters {nand2_1 nor2_1 inv_1 inv_2 mux2_1 a21oi_1 o21ai_1 buf_2 sdfrtp_1}
set spare_share 0.02
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

set placed 0
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
set cluster_size [expr {[llength $spare_masters] + 1}]
set cluster_count [expr {max(2, round($spare_share * $placed / $cluster_size))}]

# Regions
# The south band lies below the lowest macro row, and the channel between that row and the next. Both
# keep 10 um from the macros and the core's edge.
set halo 10.0
set macro_rows {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_rows [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set merged {}
foreach row [lsort -real -index 0 $macro_rows] {
  if {[llength $merged] && [lindex $row 0] < [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $row 1], [lindex $merged end 1])}]
  } else {
    lappend merged $row
  }
}
if {[llength $merged] < 2} {
  utl::error FLW 820 "Spares need two macro rows to find the channel; found [llength $merged]."
}
set core [$spare_block getCoreArea]
set left [expr {[microns [$core xMin]] + $halo}]
set right [expr {[microns [$core xMax]] - $halo}]
set spare_regions [list \
  south [list $left [expr {[microns [$core yMin]] + $halo}] $right [expr {[lindex $merged 0 0] - $halo}]] \
  channel [list $left [expr {[lindex $merged 0 1] + $halo}] $right [expr {[lindex $merged 1 0] - $halo}]]]

# Grid
# Only grid points with logic about them take a cluster, those whose 50 um bin or a neighbouring one
# is at least 10% full, so that a later change finds its spares near the gates that it mends. The
# pitch is the widest that gives enough points, and the clusters take every so many of them.
set density [density_bins 50]
proc logic_near {x y} {
  set column [expr {int($x / 50)}]
  set row [expr {int($y / 50)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $::density $key] && [dict get $::density $key] >= 0.10} {
        return 1
      }
    }
  }
  return 0
}
for {set pitch 400.0} {$pitch > 20.0} {set pitch [expr {$pitch * 0.95}]} {
  set spare_points {}
  foreach {region box} $spare_regions {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set grid_rows [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set row 0} {$row < $grid_rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows}]
        if {[logic_near $x $y]} {
          lappend spare_points [list $region $x $y]
        }
      }
    }
  }
  if {[llength $spare_points] >= $cluster_count} {
    break
  }
}
set kept [llength $spare_points]
set cluster_count [expr {min($cluster_count, $kept)}]
set chosen {}
for {set index 0} {$index < $cluster_count} {incr index} {
  lappend chosen [lindex $spare_points [expr {$index * $kept / $cluster_count}]]
}
set spare_points $chosen
set channel_count [llength [lsearch -all -index 0 $spare_points channel]]

# Cells and ties
# Inputs are tied low through the cluster's conb_1 and the flop's reset high, and outputs stay open.
# The flop is left free of dont_touch, which would stop the tree builder in a later change that
# clocks it.
set spares {}
set spare_flops 0
set units [$spare_block getDbUnitsPerMicron]
set cluster 0
foreach point $spare_points {
  lassign $point region x y
  set tie [odb::dbInst_create $spare_block [$spare_db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie]
  set low [odb::dbNet_create $spare_block spare_${cluster}_lo]
  set high [odb::dbNet_create $spare_block spare_${cluster}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]
  foreach master $spare_masters {
    set inst [odb::dbInst_create $spare_block [$spare_db findMaster sky130_fd_sc_hd__$master] spare_${cluster}_$master]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
      }
    }
    lappend members $inst
  }
  # Two rows of five cells about the grid point, for the legalizer to settle into free sites
  set index 0
  foreach inst $members {
    set column [expr {$index % 5}]
    set offset_x [expr {round(($x + ($column - 2) * 4.0) * $units)}]
    set offset_y [expr {round(($y + ($index / 5) * 2.72) * $units)}]
    $inst setLocation $offset_x $offset_y
    $inst setPlacementStatus PLACED
    if {[string match *sdfrtp* [[$inst getMaster] getName]]} {
      incr spare_flops
    } else {
      $inst setDoNotTouch 1
    }
    lappend spares [$inst getName]
    incr index
  }
  incr cluster
}
global_connect
legalize $spares

set spread 0.0
set cluster 0
foreach point $spare_points {
  lassign $point region x y
  foreach master [concat tie $spare_masters] {
    set box [[$spare_block findInst spare_${cluster}_$master] getBBox]
    set spread [expr {max($spread, abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y))}]
  }
  incr cluster
}
lappend lines [format "spares: %d cells in %d clusters (%d in the south band, %d in the channel) at a pitch of %.0f um,\
  %d flops, every cell within %.0f um of its grid point" [llength $spares] $cluster_count \
  [expr {$cluster_count - $channel_count}] $channel_count $pitch $spare_flops $spread]
