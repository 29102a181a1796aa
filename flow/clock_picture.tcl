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
set gates {}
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
    if {$output eq "GCLK"} {
      lappend gates $name
    }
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

# Branch colours
# The ungated part of the tree takes the first colour and each gate's branch one of the others,
# in the order of the gates' names. The label colours match the GUI's highlight groups.
set colours {cyan magenta yellow green red}
set groups {cyan 2 magenta 3 yellow 1 green 0 red 4}
set colour() [lindex $colours 0]
set index 1
foreach gate [lsort $gates] {
  set colour($gate) [lindex $colours $index]
  set index [expr {$index % ([llength $colours] - 1) + 1}]
}
foreach gate [concat [list ""] [lsort $gates]] {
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
puts "Clock $clock: [array size parent] cells traced, [array size drawn] drawn, [llength $gates] gates, [llength $taps] taps"
foreach name [lsort [array names drawn]] {
  if {$parent($name) eq "" || $name in $gates || $name in $taps} {
    set role [expr {$parent($name) eq "" ? "root" : ($name in $gates ? "gate" : "tap")}]
    set owner [expr {$branch($name) eq "" ? "ungated" : $branch($name)}]
    puts [format "  %-4s %-22s %-20s (%7.1f, %7.1f)" $role $name $owner {*}[location $name]]
  }
}

proc draw_picture {} {
  global port drawn parent branch colour groups taps gates tap_count levels

  # Macros and rows under the tree
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Rows are drawn at this scale only in the detailed view, so they are given a faint colour there.
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Rows/*" color "#ffffff10"

  # Tree cells, their output nets and markers
  # Gates and the root often sit together near the clock port, so their letters are set off to
  # different sides of the cell.
  set corners {"bottom left" "bottom right" "top left" "top right"}
  gui::highlight_net [[$port getNet] getName] [dict get $groups $colour()]
  foreach name [array names drawn] {
    set inst [[ord::get_db_block] findInst $name]
    set cell_colour $colour($branch($name))
    set group [dict get $groups $cell_colour]
    gui::highlight_inst $name $group
    if {$name ni $taps} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          gui::highlight_net [[$iterm getNet] getName] $group
        }
      }
    }
    lassign [location $name] x y
    if {$name in $taps} {
      gui::add_label $x $y "o" center $cell_colour 16
    } elseif {$name in $gates} {
      set corner [lsearch [lsort $gates] $name]
      gui::add_label $x $y "G" [lindex $corners [expr {$corner % 4}]] $cell_colour 16
    } elseif {$parent($name) eq ""} {
      gui::add_label $x $y "R" "bottom center" $cell_colour 16
    } else {
      gui::add_label $x $y "x" center $cell_colour 10
    }
  }

  # Legend below the die
  set die [ord::get_die_area]
  set width [expr {[lindex $die 2] - [lindex $die 0]}]
  set scale [expr {$width / 1200.0}]
  set x [expr {[lindex $die 0] + 10 * $scale}]
  set y [expr {[lindex $die 1] - 14 * $scale}]
  set entries {}
  foreach key [concat [list ""] [lsort $gates]] {
    set text [expr {$key eq "" ? "root and ungated part" : $key}]
    if {[llength $taps]} {
      append text ", $tap_count($key) taps"
    }
    lappend entries $key $text
  }
  foreach {key text} $entries {
    gui::add_label $x $y $text "top left" $colour($key) 12
    set x [expr {$x + ([string length $text] * 8 + 40) * $scale}]
  }
  if {[llength $taps]} {
    set key "R root, G gate, x trunk cell, o tap"
  } else {
    set key "R root, G gate, x buffer or inverter up to $levels levels below them"
  }
  gui::add_label $x $y $key "top left" white 12

  set area [list [expr {[lindex $die 0] - 10 * $scale}] [expr {[lindex $die 1] - 44 * $scale}] \
      [expr {[lindex $die 2] + 10 * $scale}] [expr {[lindex $die 3] + 10 * $scale}]]
  # The GUI only warns when it cannot write the picture
  file delete $::env(PICTURE)
  save_image -area $area -resolution $scale $::env(PICTURE)
  if {![file exists $::env(PICTURE)]} {
    utl::error FLW 3 "No picture written to $::env(PICTURE)."
  }
}

gui::show draw_picture false
