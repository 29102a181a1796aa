# Layout picture of a candidate with its regions and register clouds

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PICTURE_SRAM_DIR)/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Regions and groups from the report's marks
set regions [dict create]
set groups {}
set file [open $::env(PICTURE_MARKS)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    region {
      dict lappend regions [lindex $fields 1] [lrange $fields 2 5]
    }
    group {
      lappend groups [lrange $fields 1 2]
    }
  }
}
close $file
if {![dict size $regions] || ![llength $groups]} {
  utl::error FLW 750 "No regions or no register groups in $::env(PICTURE_MARKS)."
}

# One colour per group, bright enough on the black background
set palette {e6194b 3cb44b ffe119 4363d8 f58231 911eb4 42d4f4 f032e6 bfef45 fabed4 469990 dcbeff 9a6324 fffac8
  aaffc3 808000 ffd8b1 a9a9a9 ff8080 80a0ff ffffff}
if {[llength $groups] > [llength $palette]} {
  utl::error FLW 751 "[llength $groups] groups, but only [llength $palette] colours."
}

proc save_part {name area scale} {
  set path $::env(PICTURE_PARTS)/$name
  # The GUI only warns when it cannot write the picture
  file delete $path
  save_image -area $area -resolution $scale $path
  if {![file exists $path]} {
    utl::error FLW 752 "No picture written to $path."
  }
}

proc draw_picture {} {
  global regions groups palette

  # The die over a panel for the legend, about 1,200 pixels across the die
  set die [ord::get_die_area]
  set scale [expr {([lindex $die 2] - [lindex $die 0]) / 1200.0}]
  set columns 4
  set line_height 18
  set lines [expr {([llength $groups] + $columns - 1) / $columns + 1}]
  set panel [expr {$lines * $line_height + 20}]
  set area [list [expr {[lindex $die 0] - 10 * $scale}] [expr {[lindex $die 1] - $panel * $scale}] \
    [expr {[lindex $die 2] + 10 * $scale}] [expr {[lindex $die 3] + 10 * $scale}]]

  # Macros and standard cells only, since a globally routed layout has no wires to show
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_part layout.png $area $scale

  # Names and legend on a layer of their own, which goes over the dots
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  dict for {name boxes} $regions {
    set largest [lindex [lsort -real -decreasing -index 0 [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [expr {($x1 - $x0) * ($y1 - $y0)}] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    }]] 0]
    gui::add_label [lindex $largest 1] [lindex $largest 2] [string map {_ " "} $name] center white 12
  }
  set column_width [expr {([lindex $area 2] - [lindex $area 0]) / $columns}]
  set index 0
  foreach group $groups {
    lassign $group name count
    set x [expr {[lindex $area 0] + 10 * $scale + ($index % $columns) * $column_width}]
    set y [expr {[lindex $die 1] - (12 + ($index / $columns) * $line_height) * $scale}]
    gui::add_label $x $y "$name ($count)" "top left" "#[lindex $palette $index]" 12
    incr index
  }
  set y [expr {[lindex $die 1] - (12 + ($lines - 1) * $line_height) * $scale}]
  gui::add_label [expr {[lindex $area 0] + 10 * $scale}] $y \
    "dots: registers by group (count); dashed boxes: density regions" "top left" white 12
  save_part labels.png $area $scale

  # View and colours for the compositor
  set file [open $::env(PICTURE_PARTS)/view.txt w]
  puts $file "view [join $area { }] $scale"
  set index 0
  foreach group $groups {
    puts $file "colour $index [lindex $palette $index]"
    incr index
  }
  close $file
}

gui::show draw_picture false
