# Picture of the metal-only ECO: used spares and rerouted nets over the part of the die they span

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob [file join [file dirname [info script]] .. build flow sram *.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc read_record {path} {
  set file [open $path]
  set record [read $file]
  close $file
  return $record
}

set connect [read_record $::env(METAL_CONNECT_RECORD)]
set route [read_record $::env(METAL_ROUTE_RECORD)]
set used [dict get $connect spares]
set flops [lmap sink [dict get $connect clock_sinks] {dict get $sink spare}]
set rerouted [dict get $route rerouted]
foreach name [concat $used $rerouted] {
  if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
    utl::error FLW 870 "$name is neither a cell nor a net of $::env(LAYOUT_DEF)."
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Spare clusters, used or not, by the number in their names
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> index]} {
    dict set clusters $index [centre $inst]
  }
}

# Area: the used spares and the pins of the rerouted nets, clock nets aside, with a margin
set xs {}
set ys {}
foreach name $used {
  lassign [centre [$block findInst $name]] x y
  lappend xs $x
  lappend ys $y
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin 40.0
set die [ord::get_die_area]
set left [expr {max([lindex $die 0], [tcl::mathfunc::min {*}$xs] - $margin)}]
set bottom [expr {max([lindex $die 1], [tcl::mathfunc::min {*}$ys] - $margin)}]
set right [expr {min([lindex $die 2], [tcl::mathfunc::max {*}$xs] + $margin)}]
set top [expr {min([lindex $die 3], [tcl::mathfunc::max {*}$ys] + $margin)}]
puts [format "area (%.0f, %.0f) to (%.0f, %.0f) um: %d spares used, %d of them flops, %d nets rerouted" \
  $left $bottom $right $top [llength $used] [llength $flops] [llength $rerouted]]

proc add_marker {x y marker colour size} {
  gui::add_label $x $y $marker center black [expr {$size + 6}]
  gui::add_label $x $y $marker center $colour $size
}

proc draw_picture {} {
  global used flops rerouted clusters left bottom right top block

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Rerouted nets in cyan, used spares in yellow
  # The highlight groups' colours are fixed by the GUI (1 yellow, 2 cyan, 3 magenta, 4 red).
  foreach name $rerouted {
    if {[$block findNet $name] ne "NULL"} {
      gui::highlight_net $name 2
    }
  }
  foreach name $used {
    gui::highlight_inst $name 1
  }

  # Markers: a square on every spare cluster, a dot on each used spare, a diamond on each used flop
  dict for {index point} $clusters {
    lassign $point x y
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      add_marker $x $y "\u25a1" gray 18
    }
  }
  foreach name $used {
    if {$name ni $flops} {
      add_marker {*}[centre [$block findInst $name]] "\u25cf" yellow 9
    }
  }
  foreach name $flops {
    add_marker {*}[centre [$block findInst $name]] "\u25c6" magenta 14
  }

  # About 1,400 pixels across, over a panel for the legend
  set scale [expr {($right - $left) / 1400.0}]
  set line_height 22
  set legend [list \
      [list "\u25cf" yellow "[expr {[llength $used] - [llength $flops]}] spare gates and buffers taken"] \
      [list "\u25c6" magenta "[llength $flops] spare flops taken, clocked from leaves of the tree"] \
      [list "\u2500" cyan "[llength $rerouted] nets routed again"] \
      [list "\u25a1" gray "spare clusters"]]
  set panel [expr {[llength $legend] * $line_height + 20}]
  set area [list [expr {$left - 10 * $scale}] [expr {$bottom - $panel * $scale}] \
      [expr {$right + 10 * $scale}] [expr {$top + 10 * $scale}]]
  set x [expr {$left + 20 * $scale}]
  set y [expr {$bottom - 20 * $scale}]
  foreach entry $legend {
    lassign $entry marker colour text
    add_marker $x $y $marker $colour 14
    gui::add_label [expr {$x + 18 * $scale}] $y $text "left center" $colour 14
    set y [expr {$y - $line_height * $scale}]
  }
  gui::add_label [expr {$right - 10 * $scale}] [expr {$bottom - 20 * $scale}] \
      "[$block getName], metal-only ECO" "right center" gray 14

  # The GUI only warns when it cannot write the picture
  file delete $::env(PICTURE)
  save_image -area $area -resolution $scale $::env(PICTURE)
  if {![file exists $::env(PICTURE)]} {
    utl::error FLW 871 "No picture written to $::env(PICTURE)."
  }
}

gui::show draw_picture false
