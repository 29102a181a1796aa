# Clock tree picture over the floorplan

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob [file join [file dirname [info script]] .. build flow sram *.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Tree trace
# A clock gate is entered through its clock pin and left through GCLK. Any other cell with one signal
# input and one output passes the clock on, and every other sink ends the path. A tap ends it too.
set clock core_clk
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 1 "No port $clock in the layout."
}
set queue [list [list [$port getNet] "" "" -1]]
array set parent {}
array set branch {}
array set level {}
set taps {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net driver net_branch depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set outputs [signal_pins $master OUTPUT]
    if {"GCLK" in $outputs && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set output GCLK
      set cell_branch $name
      set depth_below 0
    } elseif {[llength [signal_pins $master INPUT]] == 1 && [llength $outputs] == 1} {
      set output [lindex $outputs 0]
      set cell_branch $net_branch
      set depth_below [expr {$depth + 1}]
    } else {
      continue
    }
    set output_net [[$inst findITerm $output] getNet]
    if {$output_net eq "NULL" || [info exists parent($name)]} {
      continue
    }
    set parent($name) $driver
    set branch($name) $cell_branch
    set level($name) $depth_below
    if {[string match "*_tap_*" $name]} {
      lappend taps $name
      continue
    }
    lappend queue [list $output_net $name $cell_branch $depth_below]
  }
}
if {![array size parent]} {
  utl::error FLW 2 "No buffer, inverter or clock gate is driven from port $clock."
}
set roots {}
foreach name [array names parent] {
  if {$parent($name) eq ""} {
    lappend roots $name
  }
}

# Gates and their ties by query
# Every sdlclkp cell is a gate, wherever it stands and whether or not the trace reached it, and a
# conb cell counts as a gate's tie when it drives one of the gate's pins.
set all_gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend all_gates [$inst getName]
  }
}
set all_gates [lsort $all_gates]

# Where each gate is fed from
# The trace stops at the taps, so a bank gate behind a tap is found by walking back from its clock
# pin through buffers and inverters to a traced cell. A gate that leads back to another clock port
# belongs to that clock, and the gates of each other clock are drawn as one group.
proc feed_of {gate} {
  set net [[[ord::get_db_block] findInst $gate] findITerm CLK]
  set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
  for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[info exists ::parent([$driver getName])]} {
      return [list cell [$driver getName]]
    }
    set inputs [signal_pins [$driver getMaster] INPUT]
    if {[llength $inputs] != 1 || [llength [signal_pins [$driver getMaster] OUTPUT]] != 1} {
      break
    }
    set net [[$driver findITerm [lindex $inputs 0]] getNet]
  }
  return [list none ""]
}
set root_gates {}
set bank_gates {}
set other_clocks {}
foreach gate $all_gates {
  if {[info exists parent($gate)]} {
    lappend root_gates $gate
    continue
  }
  lassign [feed_of $gate] kind source
  if {$kind eq "port" && $source ne $clock} {
    if {$source ni $other_clocks} {
      lappend other_clocks $source
    }
    lappend clock_gates($source) $gate
    continue
  }
  lappend bank_gates $gate
  set feed($gate) [expr {$kind eq "cell" ? "behind $source" : ($kind eq "port" ? "on the port" : "feed not traced")}]
  set branch($gate) $gate
  set parent($gate) [expr {$kind eq "cell" ? $source : ""}]
  set level($gate) 0
}
set gates [concat $root_gates $bank_gates]

set ties {}
array set tied {}
foreach gate $gates {
  set inst [$block findInst $gate]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set tie [[$driver getInst] getName]
      if {[$driver getIoType] eq "OUTPUT" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
        if {$tie ni $ties} {
          lappend ties $tie
        }
        if {![info exists tied($tie)] || $gate ni $tied($tie)} {
          lappend tied($tie) $gate
        }
      }
    }
  }
}

# Registers below each gate
# Every sink below GCLK through buffers and inverters, the builder's leaves included.
proc sinks_below {net} {
  set found {}
  set queue [list $net]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists seen([$inst getName])]} {
        continue
      }
      set seen([$inst getName]) 1
      set outputs [signal_pins [$inst getMaster] OUTPUT]
      if {[llength [signal_pins [$inst getMaster] INPUT]] == 1 && [llength $outputs] == 1} {
        set output_net [[$inst findITerm [lindex $outputs 0]] getNet]
        if {$output_net ne "NULL"} {
          lappend queue $output_net
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}
set units [$block getDbUnitsPerMicron]
foreach gate $all_gates {
  set net [[$block findInst $gate] findITerm GCLK]
  set registers($gate) {}
  if {[$net getNet] ne "NULL"} {
    set registers($gate) [sinks_below [$net getNet]]
  }
  set box {}
  foreach inst $registers($gate) {
    set bounds [$inst getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {![llength $box]} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  set region($gate) [lmap value $box {expr {$value / double($units)}}]
}
foreach port_name $other_clocks {
  set box {}
  set group_registers 0
  foreach gate $clock_gates($port_name) {
    incr group_registers [llength $registers($gate)]
    if {![llength $region($gate)]} {
      continue
    } elseif {![llength $box]} {
      set box $region($gate)
    } else {
      set box [list {*}[lmap a [lrange $box 0 1] b [lrange $region($gate) 0 1] {expr {min($a, $b)}}] \
          {*}[lmap a [lrange $box 2 3] b [lrange $region($gate) 2 3] {expr {max($a, $b)}}]]
    }
  }
  set region($port_name) $box
  set sink_count($port_name) $group_registers
}

# Cells drawn
# With taps, the cells on the way to a tap or a gate. A tree that CTS built alone has no taps, so
# there the gates, their drivers and the first few levels below the root and each gate are drawn.
set levels 3
array set drawn {}
if {[llength $taps]} {
  set ends [concat $taps $gates]
} else {
  set ends $gates
  foreach name [array names level] {
    if {$level($name) <= $levels} {
      lappend ends $name
    }
  }
  puts "No taps found below $clock; drawing the gates and $levels levels below the root and each gate."
}
foreach name $ends {
  while {$name ne "" && ![info exists drawn($name)]} {
    set drawn($name) 1
    set name $parent($name)
  }
}
set root_cells {}
foreach name [lsort $roots] {
  if {$name ni $gates} {
    lappend root_cells $name
  }
}

# Branch colours and markers
# The ungated part of the tree is cyan and each gate's branch below the root takes one of three
# colours in the order of the gates' names. Every bank gate behind a tap is red, and the gates of
# each other clock are orange. The label colours match the GUI's highlight groups. Each gate and tie
# gets a numbered marker of its own, since colours repeat.
set colours {magenta yellow green}
set groups {cyan 2 magenta 3 yellow 1 green 0 red 4}
set rgb {cyan 00ffff magenta ff00ff yellow ffff00 green 00ff00 red ff0000 orange ffa500 white ffffff}
set colour() cyan
foreach gate $root_gates {
  set index [lsearch $root_gates $gate]
  set colour($gate) [lindex $colours [expr {$index % [llength $colours]}]]
  set marker($gate) "G[expr {$index + 1}]"
}
foreach gate $bank_gates {
  set colour($gate) red
  set marker($gate) "B[expr {[lsearch $bank_gates $gate] + 1}]"
}
foreach port_name $other_clocks {
  set colour($port_name) orange
  set marker($port_name) "[string toupper [string index $port_name 0]][expr {[lsearch $other_clocks $port_name] + 1}]"
}
foreach tie $ties {
  set marker($tie) "T[expr {[lsearch $ties $tie] + 1}]"
  set colour($tie) $colour([lindex $tied($tie) 0])
}
foreach gate [concat [list ""] $gates] {
  set tap_count($gate) 0
}
foreach name $taps {
  incr tap_count($branch($name))
}

# Tree summary
proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
puts "Clock $clock: [array size parent] cells traced, [array size drawn] drawn, [llength $root_gates] gates below the root,\
    [llength $bank_gates] behind taps, [llength $ties] ties, [llength $taps] taps;\
    [expr {[llength $all_gates] - [llength $gates]}] gates of [llength $other_clocks] other clocks"
foreach name [concat $root_cells $gates $ties [lsort $taps]] {
  if {$name in $root_cells} {
    set role root
    set owner ungated
  } elseif {$name in $root_gates} {
    set role $marker($name)
    set owner "[llength $registers($name)] sinks"
  } elseif {$name in $gates} {
    set role $marker($name)
    set owner "[llength $registers($name)] sinks, $feed($name)"
  } elseif {$name in $ties} {
    set role $marker($name)
    set owner "ties [join $tied($name) {, }]"
  } else {
    set role tap
    set owner $branch($name)
  }
  puts [format "  %-4s %-26s %-44s (%7.1f, %7.1f)" $role $name $owner {*}[location $name]]
}
foreach port_name $other_clocks {
  foreach gate $clock_gates($port_name) {
    puts [format "  %-4s %-26s %-44s (%7.1f, %7.1f)" $marker($port_name) $gate "[llength $registers($gate)] sinks, $port_name" \
        {*}[location $gate]]
  }
}

# Inset around the root
# The root, the clock port and every gate or tie within reach of the root are enlarged. Gates placed
# farther out keep their marker in the main view.
set reach 250.0
set inset_width 520
set inset_height 300
lassign [location [lindex $root_cells 0]] root_x root_y
set port_box [[lindex [$port getBPins] 0] getBBox]
set box [lmap value [list [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]] {expr {$value / double($units)}}]
set inset_cells {}
foreach name [concat $root_cells $gates $ties] {
  lassign [location $name] x y
  if {hypot($x - $root_x, $y - $root_y) > $reach} {
    continue
  }
  lappend inset_cells $name
  set bounds [[$block findInst $name] getBBox]
  set box [list [expr {min([lindex $box 0], [$bounds xMin] / double($units))}] [expr {min([lindex $box 1], [$bounds yMin] / double($units))}] \
      [expr {max([lindex $box 2], [$bounds xMax] / double($units))}] [expr {max([lindex $box 3], [$bounds yMax] / double($units))}]]
}
set content_width [expr {[lindex $box 2] - [lindex $box 0] + 8}]
set content_height [expr {[lindex $box 3] - [lindex $box 1] + 8}]
set inset_scale [expr {max($content_width / $inset_width, $content_height / $inset_height)}]
set inset_height [expr {min($inset_height, max(150, round($content_height / $inset_scale)))}]
set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
set inset_area [list [expr {$centre_x - $inset_width * $inset_scale / 2}] [expr {$centre_y - $inset_height * $inset_scale / 2}] \
    [expr {$centre_x + $inset_width * $inset_scale / 2}] [expr {$centre_y + $inset_height * $inset_scale / 2}]]

# Legend lines, one for the ungated part, each gate and each tie, then the key
proc cell_type {name} {
  return [string map {sky130_fd_sc_hd__ {}} [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
set legend [list [list "" "R  [join $root_cells {, }], root and ungated part"]]
foreach gate $gates {
  set text "$marker($gate)  $gate, [cell_type $gate], [llength $registers($gate)] sinks"
  if {$gate in $bank_gates} {
    append text ", $feed($gate)"
  } elseif {[llength $taps]} {
    append text ", $tap_count($gate) taps"
  }
  lappend legend [list $gate $text]
}
foreach tie $ties {
  lappend legend [list $tie "$marker($tie)  $tie, ties [join $tied($tie) {, }]"]
}
foreach port_name $other_clocks {
  set names [lsort -dictionary $clock_gates($port_name)]
  set types [lsort -unique [lmap gate $names {cell_type $gate}]]
  set text "$marker($port_name)  [llength $names] gates on $port_name"
  append text [expr {[llength $names] > 1 ? ", [lindex $names 0] to [lindex $names end]" : ", [lindex $names 0]"}]
  lappend legend [list $port_name "$text, [join $types {, }], $sink_count($port_name) sinks"]
}
if {[llength $taps]} {
  lappend legend [list white "x trunk cell, o tap, dashed box: the sinks of a gate or group, framed: the inset"]
} else {
  lappend legend [list white "x buffer or inverter up to $levels levels below the root or a gate"]
  lappend legend [list white "dashed box: the sinks of a gate or group, framed: the inset"]
}

proc draw_picture {} {
  global port drawn branch colour groups rgb taps gates ties marker root_cells region other_clocks clock_gates
  global bank_gates
  global inset_cells inset_area inset_scale inset_width inset_height legend

  # Macros and rows under the tree
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Rows are drawn at this scale only in the detailed view, so they are given a faint colour there.
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Rows/*" color "#ffffff10"

  # Tree cells and their output nets
  gui::highlight_net [[$port getNet] getName] [dict get $groups $colour()]
  foreach name [concat [array names drawn] $ties] {
    set inst [[ord::get_db_block] findInst $name]
    if {$name in $ties} {
      set group [dict get $groups $colour($name)]
    } else {
      set group [dict get $groups $colour($branch($name))]
    }
    gui::highlight_inst $name $group
    if {$name ni $taps} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          gui::highlight_net [[$iterm getNet] getName] $group
        }
      }
    }
  }

  # Main view, the die over a panel for the inset and the legend
  set die [ord::get_die_area]
  set scale [expr {([lindex $die 2] - [lindex $die 0]) / 1200.0}]
  set line_height 18
  set panel [expr {max($inset_height, [llength $legend] * $line_height) + 24}]
  set legend_x [expr {10 + $inset_width + 24}]
  set widest 0
  foreach entry $legend {
    set widest [expr {max($widest, [string length [lindex $entry 1]])}]
  }
  # Text width is estimated at 9 pixels a character for the 12-point labels, so the view is widened
  # to the right where the legend would reach past the die.
  set right [expr {max([lindex $die 2] + 10 * $scale, [lindex $die 0] + ($legend_x + $widest * 9 + 10) * $scale)}]
  set area [list [expr {[lindex $die 0] - 10 * $scale}] [expr {[lindex $die 1] - $panel * $scale}] \
      $right [expr {[lindex $die 3] + 10 * $scale}]]
  set ::main_area $area
  set ::main_scale $scale
  set left [lindex $area 0]

  # Bank gates can stand a few microns apart and just east of their taps, so their markers go east of
  # the gate, above and below in turn from west to east.
  set bank_anchor {}
  set index 0
  foreach entry [lsort -real -index 1 [lmap gate $bank_gates {list $gate [lindex [location $gate] 0]}]] {
    dict set bank_anchor [lindex $entry 0] [expr {$index % 2 ? "top left" : "bottom left"}]
    incr index
  }
  foreach name [array names drawn] {
    lassign [location $name] x y
    set cell_colour $colour($branch($name))
    if {$name in $inset_cells} {
      continue
    } elseif {$name in $taps} {
      gui::add_label $x $y "o" center $cell_colour 16
    } elseif {[dict exists $bank_anchor $name]} {
      gui::add_label [expr {$x + 5 * $scale}] $y $marker($name) [dict get $bank_anchor $name] $cell_colour 14
    } elseif {$name in $gates} {
      gui::add_label $x $y $marker($name) "bottom center" $cell_colour 14
    } elseif {$name in $root_cells} {
      gui::add_label $x $y "R" "bottom center" $cell_colour 14
    } else {
      gui::add_label $x $y "x" center $cell_colour 10
    }
  }
  foreach name [concat $gates $ties] {
    if {$name ni $inset_cells && ![info exists drawn($name)]} {
      lassign [location $name] x y
      gui::add_label $x $y $marker($name) "bottom center" $colour($name) 14
    }
  }
  foreach port_name $other_clocks {
    set points [lmap gate $clock_gates($port_name) {location $gate}]
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    gui::add_label $x $y $marker($port_name) center $colour($port_name) 14
  }
  gui::add_label [lindex $inset_area 0] [lindex $inset_area 3] "inset" "bottom left" white 10

  set y [expr {[lindex $die 1] - 12 * $scale}]
  foreach entry $legend {
    lassign $entry key text
    set text_colour [expr {$key eq "white" ? "white" : $colour($key)}]
    gui::add_label [expr {$left + $legend_x * $scale}] $y $text "top left" $text_colour 12
    set y [expr {$y - $line_height * $scale}]
  }

  # Marks that the compositor draws: where the inset goes, the inset's frame in the main view and
  # the box round each gate's sinks
  set inset_top [expr {round(([lindex $area 3] - [lindex $die 1]) / $scale) + 12}]
  set marks [list "inset 10 $inset_top" "frame [pixels [lindex $inset_area 0] [lindex $inset_area 3]]\
      [pixels [lindex $inset_area 2] [lindex $inset_area 1]] ffffff"]
  foreach gate [concat $gates $other_clocks] {
    if {[llength $region($gate)]} {
      lassign $region($gate) x0 y0 x1 y1
      lappend marks "box [pixels $x0 $y1] [pixels $x1 $y0] [dict get $rgb $colour($gate)]"
    }
  }
  set file [open $::env(PICTURE_PARTS)/marks.txt w]
  puts $file [join $marks \n]
  close $file
  save_part main.png $area $scale

  # Inset
  # Only the root, the gates, the ties and their output nets are highlighted, over the plain standard
  # cells, since the trunk's first stages sit among them. Markers go above and below the cells in
  # turn from west to east, so that neighbours' markers stay apart.
  gui::clear_labels
  gui::clear_highlights -1
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::highlight_net [[$port getNet] getName] [dict get $groups $colour()]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach name $inset_cells {
    set inst [[ord::get_db_block] findInst $name]
    set cell_colour [expr {$name in $root_cells ? $colour() : $colour($name)}]
    gui::highlight_inst $name [dict get $groups $cell_colour]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        gui::highlight_net [[$iterm getNet] getName] [dict get $groups $cell_colour]
      }
    }
    lappend placed [list [[$inst getBBox] xMin] $name]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $placed] {
    set name [lindex $entry 1]
    set bounds [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $units}]
    set text [expr {$name in $root_cells ? "R" : $marker($name)}]
    set cell_colour [expr {$name in $root_cells ? $colour() : $colour($name)}]
    if {$index % 2} {
      gui::add_label $x [expr {[$bounds yMin] / double($units)}] $text "top center" $cell_colour 14
    } else {
      gui::add_label $x [expr {[$bounds yMax] / double($units)}] $text "bottom center" $cell_colour 14
    }
    incr index
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  gui::add_label [expr {[$port_box xMax] / double($units)}] [expr {[$port_box yMax] / double($units)}] [$port getName] \
      "bottom left" white 10
  save_part inset.png $inset_area $inset_scale
}

# Pixel of the main view at a point in microns
proc pixels {x y} {
  lassign $::main_area left - - top
  return [list [expr {round(($x - $left) / $::main_scale)}] [expr {round(($top - $y) / $::main_scale)}]]
}

proc save_part {name area scale} {
  set path $::env(PICTURE_PARTS)/$name
  # The GUI only warns when it cannot write the picture
  file delete $path
  save_image -area $area -resolution $scale $path
  if {![file exists $path]} {
    utl::error FLW 3 "No picture written to $path."
  }
}

gui::show draw_picture false
