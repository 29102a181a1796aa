# Picture of the abort ECO over the die

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob [file join [file dirname [info script]] .. build flow sram *.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc read_record {path} {
  set file [open $path]
  set record [read $file]
  close $file
  return $record
}

# Cells of each group, from the stage records
set place_record [read_record $::env(ABORT_PLACE_RECORD)]
set clock_record [read_record $::env(ABORT_CLOCK_RECORD)]
set registers [dict get $place_record new_flops]
set members [dict create \
    patch [dict get $place_record new_cells] \
    repair [lmap cell [dict get $clock_record repair_added] {lindex $cell 0}] \
    spare [dict get $place_record spares]]
array set group {}
dict for {name cells} $members {
  foreach cell $cells {
    if {[$block findInst $cell] eq "NULL"} {
      utl::error FLW 860 "Cell $cell of the $name group is not in $::env(LAYOUT_DEF)."
    }
    set group($cell) $name
  }
}

# New cells in no record
# A cell that is neither a start cell nor in a group was added by a later step (the router's antenna
# repair, for one). It is drawn apart so that it is not taken for a start cell.
set start_cells [dict create]
set file [open $::env(ABORT_CELLS)]
while {[gets $file line] >= 0} {
  dict set start_cells [lindex $line 0] 1
}
close $file
set unrecorded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![info exists group($name)] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend unrecorded $name
  }
}
dict set members other $unrecorded

proc centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Spare clusters, by the number in their names
set clusters [dict create]
foreach name [dict get $members spare] {
  if {![regexp {^spare_([0-9]+)_} $name - index]} {
    utl::error FLW 861 "Spare cell $name has no cluster number."
  }
  dict lappend clusters $index $name
}

# Summary
foreach name {patch repair spare other} {
  set points [lmap cell [dict get $members $name] {centre $cell}]
  if {![llength $points]} {
    puts [format "%-7s %4d cells" $name 0]
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  puts [format "%-7s %4d cells from (%.0f, %.0f) to (%.0f, %.0f)" $name [llength $points] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
puts "[dict size $clusters] spare clusters, [llength $registers] new registers, other: [join $unrecorded {, }]"

# Colours and markers
# The highlight groups' colours are fixed by the GUI (1 yellow, 2 cyan, 3 magenta, 4 red), and
# each marker takes its group's colour. Markers are drawn over a larger black copy, so that a
# register or a repair buffer stays visible inside the dense patch area.
set style [dict create \
    spare {highlight 2 colour cyan marker "\u25a1" size 16} \
    patch {highlight 1 colour yellow marker "\u25cf" size 9} \
    repair {highlight 3 colour magenta marker "\u25b2" size 12} \
    register {highlight 1 colour yellow marker "\u25c6" size 14} \
    other {highlight 4 colour red marker "\u2716" size 16}]

proc add_marker {x y kind} {
  set marker [dict get $::style $kind marker]
  set size [dict get $::style $kind size]
  if {$kind ne "patch"} {
    gui::add_label $x $y $marker center black [expr {$size + 6}]
  }
  gui::add_label $x $y $marker center [dict get $::style $kind colour] $size
}

proc draw_picture {} {
  global members registers clusters style unrecorded

  # Macros and start cells under the ECO
  # The GUI draws every outline in a fixed grey, so the start cells are dimmed only against the
  # saturated colours of the groups.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Cells of each group
  dict for {name cells} $members {
    foreach cell $cells {
      gui::highlight_inst $cell [dict get $style $name highlight]
    }
  }

  # Markers, one for each spare cluster and each other cell, the registers over the rest of the patch
  dict for {index cells} $clusters {
    set points [lmap cell $cells {centre $cell}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    add_marker $x $y spare
  }
  foreach cell [dict get $members patch] {
    if {$cell ni $registers} {
      add_marker {*}[centre $cell] patch
    }
  }
  foreach cell [dict get $members repair] {
    add_marker {*}[centre $cell] repair
  }
  foreach cell $registers {
    add_marker {*}[centre $cell] register
  }
  foreach cell $unrecorded {
    add_marker {*}[centre $cell] other
  }

  # Die about 1,200 pixels across, over a panel for the legend
  set die [ord::get_die_area]
  set scale [expr {([lindex $die 2] - [lindex $die 0]) / 1200.0}]
  set line_height 22
  set legend [list \
      [list patch "[llength [dict get $members patch]] cells of the netlist patch"] \
      [list register "[llength $registers] of them new registers"] \
      [list repair "[llength [dict get $members repair]] cells added by repair"] \
      [list spare "[dict size $clusters] spare clusters, [llength [dict get $members spare]] cells"]]
  if {[llength $unrecorded]} {
    lappend legend [list other "[join $unrecorded {, }], new but in no stage record"]
  }
  lappend legend [list start "macros and start cells"]
  set panel [expr {[llength $legend] * $line_height + 20}]
  set area [list [expr {[lindex $die 0] - 10 * $scale}] [expr {[lindex $die 1] - $panel * $scale}] \
      [expr {[lindex $die 2] + 10 * $scale}] [expr {[lindex $die 3] + 10 * $scale}]]

  # Legend
  set x [expr {[lindex $die 0] + 20 * $scale}]
  set y [expr {[lindex $die 1] - 20 * $scale}]
  foreach entry $legend {
    lassign $entry kind text
    if {$kind eq "start"} {
      gui::add_label $x $y "\u25a1" center gray 16
      gui::add_label [expr {$x + 18 * $scale}] $y $text "left center" gray 14
    } else {
      add_marker $x $y $kind
      gui::add_label [expr {$x + 18 * $scale}] $y $text "left center" [dict get $style $kind colour] 14
    }
    set y [expr {$y - $line_height * $scale}]
  }
  gui::add_label [expr {[lindex $die 2] - 10 * $scale}] [expr {[lindex $die 1] - 20 * $scale}] \
      "[[ord::get_db_block] getName], abort ECO" "right center" gray 14

  # The GUI only warns when it cannot write the picture
  file delete $::env(PICTURE)
  save_image -area $area -resolution $scale $::env(PICTURE)
  if {![file exists $::env(PICTURE)]} {
    utl::error FLW 862 "No picture written to $::env(PICTURE)."
  }
}

gui::show draw_picture false
