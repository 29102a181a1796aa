# Power grid and met5 spacing at one outline of the band

set rows $::env(ROWS)
set_thread_count $::env(THREADS)
set row_height 2.72
set site_width 0.46
set die_height [expr {$rows * $row_height + 10.88}]
set die_width [expr {2 * $die_height}]
set core_x1 [expr {10.12 + floor(($die_width - 20.24) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {5.44 + $rows * $row_height}]

proc verdict {rows status text} {
  puts [format "rows %d: %s, %s" $rows $status $text]
  exit [expr {$status ne "pass"}]
}

# Floorplan, macros, taps and grid
if {[catch {
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $::env(SRAM_DIR)/*.lef]] {
    read_lef $lef
  }
  read_liberty $::env(CELL_LIB)
  foreach lib [lsort [glob $::env(SRAM_DIR)/*.lib]] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design valga_acq

  initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10.12 5.44 $core_x1 $core_y1]
  source $::env(PLATFORM_DIR)/make_tracks.tcl

  source $::env(FLOORPLAN)
  source [file join [file dirname $::env(FLOORPLAN)] tapcell.tcl]
  source $::env(PDN)
  pdngen
} message]} {
  verdict $rows FAIL "run stopped: [lindex [split $message \n] 0]"
}

# Shapes on met5 and vias from met4
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shapes {}
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "met4"} {
          lappend vias [list $net_name [expr {([$wire xMin] + [$wire xMax]) / 2}] \
            [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
      } elseif {[[$wire getTechLayer] getName] eq "met5"} {
        lappend shapes [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {[llength $shapes] < 10} {
  verdict $rows FAIL "only [llength $shapes] met5 shapes"
}

proc span {shape} {
  lassign $shape net x0 y0 x1 y1
  return [format "%s %.2f-%.2f" $net [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
}

# Spacing
# Shapes of one net may overlap or abut, which merges them, and otherwise keep the minimum spacing
set space [expr {round(1.6 * $units)}]
set errors {}
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x > 0 && $gap_y > 0} {
      set gap [expr {hypot($gap_x, $gap_y)}]
    } else {
      set gap [expr {max($gap_x, $gap_y)}]
    }
    if {$gap >= $space || ($net_a eq $net_b && $gap <= 0)} {
      continue
    }
    set kind [expr {$gap < 0 ? "overlaps" : ($gap == 0 ? "touches" : "is [expr {$gap / double($units)}] um from")}]
    lappend errors "[span [lindex $shapes $i]] $kind [span [lindex $shapes $j]]"
  }
}

# North strip
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set top_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == $macro_top} {
    lappend top_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set strip_bottom [expr {$macro_top + round([lindex $::env(MACRO_PLACE_HALO) 1] * $units)}]
set strip_top [[$block getCoreArea] yMax]

# A net serves the strip with a met5 strap wholly inside it, joined to met4 over the top row and
# running out to both die edges as a supply pin. The router's own channel repair makes straps that
# stop short of the edges, and these do not count.
set die [$block getDieArea]
set in_strip {}
set served {}
foreach shape $shapes {
  lassign $shape net x0 y0 x1 y1
  if {$y0 < $strip_bottom || $y1 > $strip_top} {
    continue
  }
  if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
    lappend in_strip "[span $shape] short of the die edges"
    continue
  }
  lappend in_strip [span $shape]
  foreach via $vias {
    lassign $via via_net x y
    if {$via_net ne $net || $y < $y0 || $y > $y1} {
      continue
    }
    foreach macro $top_row {
      if {$x >= [lindex $macro 0] && $x <= [lindex $macro 1]} {
        dict set served $net 1
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $served $net]} {
    lappend errors "no $net strap in the strip joined to met4 and out to the die edges"
  }
}

set text [format "strip %.2f-%.2f, met5 in strip: %s" [expr {$strip_bottom / double($units)}] \
  [expr {$strip_top / double($units)}] [expr {[llength $in_strip] ? [join $in_strip ", "] : "none"}]]
if {[llength $errors]} {
  verdict $rows FAIL "$text; [join $errors {; }]"
}
verdict $rows pass $text
