# Standard-cell density by region of a placed database, before or after the tree

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set halo 5.0

# Regions of the floorplan
set regions {}
set file [open $::env(DENSITY_REGIONS)]
while {[gets $file line] >= 0} {
  if {[regexp {^region\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name x0 y0 x1 y1]} {
    lappend regions [list $name $x0 $y0 $x1 $y1]
  }
}
close $file
if {![llength $regions]} {
  utl::error FLW 760 "No region in $::env(DENSITY_REGIONS)."
}

# Macros with their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $units - $halo}] [expr {[$box yMin] / $units - $halo}] \
      [expr {[$box xMax] / $units + $halo}] [expr {[$box yMax] / $units + $halo}]]
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Cells by centre, taps, fill and endcaps left out
foreach region $regions {
  set area([lindex $region 0]) 0.0
  set count([lindex $region 0]) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area($name) [expr {$area($name) + [$master getWidth] * [$master getHeight] / $units / $units}]
      incr count($name)
    }
  }
}

puts [format "%-16s %7s %10s %10s %8s" region cells "area um2" "free um2" density]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macros {
    set free [expr {$free - [overlap [lrange $region 1 4] $macro]}]
  }
  puts [format "%-16s %7d %10.0f %10.0f %7.1f%%" $name $count($name) $area($name) $free [expr {100.0 * $area($name) / $free}]]
}
