# Macro rows and pins in data-flow order

# Pin edges of the SRAMs in R0, from their LEFs:
#   south (met4)  din0, dout0, wmask0 and a few addr0 bits, the whole of port 0's data
#   west (met3)   clk0, csb0, web0 and most addr0 bits
#   east (met3)   csb1 and most addr1 bits
#   north (met4)  dout1, clk1 and a few addr1 bits
# The 32x256 and 32x512 macros also have a few addr1 bits on the south edge.
# The capture RAMs stay R0, so port 0 faces the channel below them. The delay RAMs read on port 1,
# so they are mirrored about the x axis (MX) to turn dout1 south. u_delay1024 sits at the east end
# of the north row, reading into the channel and written from the north gap. The middle row's
# delays read into the south band and are written from the channel. The accumulator RAM stays R0,
# so that din0 faces the read-add-write logic in the south band, and its read data leaves dout1
# on the north edge towards the peak detector above it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Gaps, from the flow settings
set channel $::env(FLOORPLAN_CHANNEL)
set north_gap $::env(FLOORPLAN_NORTH_GAP)
set row_gap $::env(FLOORPLAN_ROW_GAP)

# Soft blockages reach this far past the ends of each channel between two macros
set mouth 20.0

# On this kit, SRAMs whose top edge lies 0.8 um above a multiple of 6.9 um route cleanly, while
# offsets of 2.5 and 3.6 um left their top pins overflowing
set edge_pitch 6.9
set edge_offset 0.8

# Rows shorter than this get no tap, so a macro closer to the core edge goes flush against it
set tap_row 14.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  # Manufacturing grid of 5 nm
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set units [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$grid * (($units + $grid / 2) / $grid)}]
}

proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {/ .} [$inst getName]]
    if {[string match "$path.*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one SRAM under $path, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc top_below {limit pitch offset} {
  return [expr {floor(($limit - $offset) / $pitch) * $pitch + $offset}]
}

proc place_sram {inst x y orient} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

proc soft_channel {left right mouth} {
  # Soft blockage between two macros of a row, running past both ends into the bands
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set a [$left getBBox]
  set b [$right getBBox]
  set x0 [expr {[$a xMax] + [dbu $halo_x]}]
  set x1 [expr {[$b xMin] - [dbu $halo_x]}]
  set y0 [expr {min([$a yMin], [$b yMin]) - [dbu $mouth]}]
  set y1 [expr {max([$a yMax], [$b yMax]) + [dbu $mouth]}]
  set core [[ord::get_db_block] getCoreArea]
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}

proc flush_to_core {x y width height tap_row} {
  # A strip of rows narrower than a tap step beside the core edge is closed up
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  if {$x - $x0 > 0 && $x - $x0 - $halo_x < $tap_row} { set x $x0 }
  if {$x1 - $x - $width > 0 && $x1 - $x - $width - $halo_x < $tap_row} { set x [expr {$x1 - $width}] }
  if {$y - $y0 > 0 && $y - $y0 - $halo_y < $tap_row} { set y $y0 }
  if {$y1 - $y - $height > 0 && $y1 - $y - $height - $halo_y < $tap_row} { set y [expr {$y1 - $height}] }
  return [list $x $y]
}

# Core outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set die [$block getDieArea]
set row_count [llength [$block getRows]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
utl::info FLW 930 [format "Die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f), %.2f x %.2f um, %d rows." \
  [microns [$die dx]] [microns [$die dy]] $core_x0 $core_y0 $core_x1 $core_y1 $core_width \
  [expr {$core_y1 - $core_y0}] [expr {round(($core_y1 - $core_y0) / $row_height)}]]

# Rows and orientations of each candidate
# The SRAMs read on port 1 (dout1 on the north face in R0) and write on port 0 (din0 on the south
# face), so MX turns the read port south. The capture RAMs use port 0 alone.
#   A  release 3.0's rows: the delays read into the south band, the accumulator RAM at the middle
#      row's east end
#   B  the middle row reversed: u_accum.u_ram at its west end above the clock and result pins, then
#      u_delay128 and u_delay256, and u_delay512 at the east end under u_delay1024, so that the data
#      runs east along the north row and back west along the middle row
#   C  the four delays in the middle row, running west towards the clock pin, with the capture RAMs
#      and u_accum.u_ram in the north row
set candidate $::env(FLOORPLAN_CANDIDATE)
switch -- $candidate {
  A {
    set north_row {u_capture.u_ram0 u_capture.u_ram1 u_fft.u_delay1024}
    set middle_row {u_fft.u_delay512 u_fft.u_delay256 u_fft.u_delay128 u_accum.u_ram}
    set orientation [dict create u_capture.u_ram0 R0 u_capture.u_ram1 R0 u_fft.u_delay1024 MX \
      u_fft.u_delay512 MX u_fft.u_delay256 MX u_fft.u_delay128 MX u_accum.u_ram R0]
    set wide_channel u_accum.u_ram
  }
  B {
    set north_row {u_capture.u_ram0 u_capture.u_ram1 u_fft.u_delay1024}
    set middle_row {u_accum.u_ram u_fft.u_delay128 u_fft.u_delay256 u_fft.u_delay512}
    set orientation [dict create u_capture.u_ram0 R0 u_capture.u_ram1 R0 u_fft.u_delay1024 MX \
      u_fft.u_delay512 MX u_fft.u_delay256 MX u_fft.u_delay128 MX u_accum.u_ram MX]
    set wide_channel u_fft.u_delay128
  }
  C {
    set north_row {u_accum.u_ram u_capture.u_ram0 u_capture.u_ram1}
    set middle_row {u_fft.u_delay128 u_fft.u_delay256 u_fft.u_delay512 u_fft.u_delay1024}
    set orientation [dict create u_capture.u_ram0 R0 u_capture.u_ram1 R0 u_fft.u_delay1024 MX \
      u_fft.u_delay512 MX u_fft.u_delay256 MX u_fft.u_delay128 MX u_accum.u_ram MX]
    set wide_channel u_fft.u_delay256
  }
  default {
    utl::error FLW 945 "FLOORPLAN_CANDIDATE is '$candidate', where A, B or C is needed."
  }
}
utl::info FLW 946 "Floorplan candidate $candidate."

# Row widths
# Each row holds its macros, a channel between each pair and one at the west end for the edge pins.
# A row that does not fit stops the flow, because a macro moved to another row breaks the data flow.
foreach {name row} [list north $north_row middle $middle_row] {
  set needed [expr {$channel * ([llength $row] + 1)}]
  foreach path $row {
    set needed [expr {$needed + [lindex [macro_size [find_macro $path]] 0]}]
  }
  if {$needed > $core_width} {
    utl::error FLW 902 [format "The %s row needs %.2f um, the core is %.2f um wide." $name $needed $core_width]
  }
  utl::info FLW 903 [format "The %s row needs %.2f um of %.2f um." $name $needed $core_width]
}

# North row
# Port 1 of the capture RAMs is tied off, but its pins on the north edge still need wires, so the
# row stays clear of the core's top edge.
set top [top_below [expr {$core_y1 - $north_gap}] $edge_pitch $edge_offset]
set x [expr {$core_x0 + $channel}]
set north_top $top
set north_bottom $top
set north_east $x
set previous {}
foreach path $north_row {
  set inst [find_macro $path]
  lassign [macro_size $inst] width height
  lassign [flush_to_core $x [expr {$top - $height}] $width $height $tap_row] x_placed y_placed
  place_sram $inst $x_placed $y_placed [dict get $orientation $path]
  set north_bottom [expr {min($north_bottom, $y_placed)}]
  set north_east [expr {$x_placed + $width}]
  if {$previous ne {}} {
    soft_channel $previous $inst $mouth
  }
  set previous $inst
  set x [expr {$x_placed + $width + $channel}]
}
utl::info FLW 931 [format "North row top at %.2f um, bottom at %.2f um, east end at %.2f um, north gap %.2f um." \
  $top $north_bottom $north_east [expr {$core_y1 - $top}]]

# Middle row
# Top edges line up on the channel between the rows. The width that the row leaves goes to the
# channel west of the candidate's wide_channel macro, and the row ends one channel short of the
# core's east edge.
set top [top_below [expr {$north_bottom - $row_gap}] $edge_pitch $edge_offset]
set middle_top $top
set spare [expr {$core_width - $channel * ([llength $middle_row] + 1)}]
foreach path $middle_row {
  set spare [expr {$spare - [lindex [macro_size [find_macro $path]] 0]}]
}
set spare [expr {$site_width * floor($spare / $site_width)}]
set x [expr {$core_x0 + $channel}]
set middle_bottom $top
set previous {}
foreach path $middle_row {
  set inst [find_macro $path]
  lassign [macro_size $inst] width height
  if {$path eq $wide_channel} {
    set x [expr {$x + $spare}]
    utl::info FLW 938 [format "Channel west of %s %.2f um wide." $path [expr {$channel + $spare}]]
  }
  lassign [flush_to_core $x [expr {$top - $height}] $width $height $tap_row] x_placed y_placed
  place_sram $inst $x_placed $y_placed [dict get $orientation $path]
  set middle_bottom [expr {min($middle_bottom, $y_placed)}]
  if {$previous ne {}} {
    soft_channel $previous $inst $mouth
  }
  set previous $inst
  set x [expr {$x_placed + $width + $channel}]
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set south_top [expr {$middle_bottom - $halo_y}]
utl::info FLW 932 [format "Middle row top at %.2f um, bottom at %.2f um; channel %.2f um between the rows." \
  $top $middle_bottom [expr {$north_bottom - $top}]]
utl::info FLW 933 [format "South band %.2f um high below the middle row's keep-out, %.3f mm2." \
  [expr {$south_top - $core_y0}] [expr {($south_top - $core_y0) * $core_width / 1e6}]]

# Placement summary
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 904 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Pins
# Every pin is on the south edge in the baseband fabric's order, west to east, bits ascending.
set pin_order {
  smp_valid smp_ready smp_data
  core_clk core_rst_n
  res_valid res_ready res_data
  reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  host_clk host_rst_n
  test_mode scan_en scan_in scan_out
}

set ports [dict create]
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    dict set ports [$bterm getName] $bterm
  }
}

set pins {}
foreach base $pin_order {
  if {[dict exists $ports $base]} {
    lappend pins $base
    continue
  }
  set bits {}
  dict for {name bterm} $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 905 "Port $base is missing from the netlist."
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [dict size $ports]} {
  utl::error FLW 906 "[dict size $ports] ports in the netlist, [llength $pins] in the pin order."
}

# Even spacing on met2 tracks, clear of the corners by one channel width. met2 runs across the
# south edge and stays below the met4 straps.
set pin_layer met2
set layer [$tech findLayer $pin_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set die [$block getDieArea]
set first [expr {[microns [$die xMin]] + $channel}]
set last [expr {[microns [$die xMax]] - $channel}]
set pitch [expr {($last - $first) / ([llength $pins] - 1)}]
set index 0
foreach name $pins {
  set x [dbu [expr {$first + $index * $pitch}]]
  set x [expr {$track_origin + $track_step * round(double($x - $track_origin) / $track_step)}]
  place_pin -pin_name $name -layer $pin_layer -location [list [microns $x] [microns [$die yMin]]] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 907 [format "%d pins on the south edge, %.2f um apart." [llength $pins] $pitch]

# Result registers
# res_ready loads every result register in the cycle in which it is asserted, and no register may
# stand between the pin and their load enables. The registers and the handshake logic, which is all
# that res_ready reaches ahead of a register, are therefore fenced beside the pin, and res_data runs
# from there to its pins. The fence starts a few rows above the edge, which the port buffers keep.
set result_fill 0.6
set port_rows 4
set cluster [dict create]
foreach cell [concat [get_fanout -from [get_ports res_ready] -flat -only_cells] \
    [get_fanin -to [get_ports {res_valid res_data[*]}] -flat -only_cells -startpoints_only]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set cluster [$inst getName] $inst
  }
}

# Area with the scan twins that the flops become
proc scan_area {inst} {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {__(e?)df} [$master getName] {__s\1df}]]
  if {[regexp {__e?df} [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set area 0.0
set registers 0
foreach inst [dict values $cluster] {
  if {[regexp {__e?df} [[$inst getMaster] getName]]} {
    incr registers
  }
  set area [expr {$area + [scan_area $inst]}]
}
if {$registers < 65} {
  utl::error FLW 908 "Only $registers registers found between res_ready and the result pins."
}

set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]
set side [expr {sqrt($area / $result_fill)}]
lassign [[$block findBTerm res_ready] getFirstPinLocation] found pin_x pin_y
set x0 [expr {$core_x0 + $site_width * floor(([microns $pin_x] - $core_x0) / $site_width)}]
set y0 [expr {$core_y0 + $port_rows * $row_height}]
set x1 [expr {$x0 + $site_width * ceil($side / $site_width)}]
set y1 [expr {$y0 + $row_height * ceil($side / $row_height)}]
set result_east $x1
set result_box [list $x0 $x1]
set region [odb::dbRegion_create $block result_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region result_cluster]
foreach inst [dict values $cluster] {
  $group addInst $inst
}
utl::info FLW 909 [format "%d cells, %d of them registers, fenced in (%.2f, %.2f) to (%.2f, %.2f) beside res_ready." \
  [dict size $cluster] $registers $x0 $y0 $x1 $y1]

# Steering fences
# A fence holds a unit in its region of the plan while global placement runs, and is released
# before the first legalization (flow/cell_padding.tcl). It holds the unit's named cells and the
# logic that feeds them alone. The global placer keeps the fence's cells inside it and lets other
# cells in, so the fence steers its unit alone.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__(e?s?df|sdlclkp|dlclkp|conb)} [$master getName]]}]
}

# Logic cells behind a set of cells, back to registers, macros and ports, through data inputs only
proc cone_of {seeds} {
  set seen [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE GATE_N RESET_B SET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[sequential $source] || [dict exists $seen [$source getName]]} {
          continue
        }
        dict set seen [$source getName] $source
        lappend queue $source
      }
    }
  }
  return $seen
}

# Cells of a fence: those whose names match the pattern and the logic that feeds them alone, with
# their area counted with the scan flops that they become
proc fence_members {pattern} {
  set block [ord::get_db_block]
  set cells {}
  set other_seeds {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      if {[sequential $inst]} {
        lappend other_seeds $inst
      }
      continue
    }
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    } elseif {[sequential $inst]} {
      lappend other_seeds $inst
    }
  }
  if {[llength $cells] < 100} {
    utl::error FLW 934 "Only [llength $cells] cells found by the name pattern $pattern."
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend other_seeds [$iterm getInst]
        }
      }
    }
  }
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] $inst
  }
  set other_cone [cone_of $other_seeds]
  dict for {cell inst} [cone_of $cells] {
    if {![dict exists $other_cone $cell] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
      dict set members $cell $inst
    }
  }

  set area 0.0
  foreach inst [dict values $members] {
    set area [expr {$area + [scan_area $inst]}]
  }
  return [list $members $area]
}

# Fence of the cells whose names match a pattern, over the given height, wide enough to be fill
# full. It runs from x eastwards (side 1) or westwards (side -1), round the result registers' fence,
# and the proc returns its far edge.
set fence_box [dict create]
proc steer {name pattern x side y0 height fill} {
  set block [ord::get_db_block]
  lassign [fence_members $pattern] members area
  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set width [expr {$site * ceil($area / $fill / $height / $site)}]
  lassign $::result_box result_x0 result_x1
  if {$side > 0} {
    set x0 $x
    set x1 [expr {$x + $width}]
    if {$x0 < $result_x1 && $x1 > $result_x0} {
      set x1 [expr {$x1 + $result_x1 - $result_x0}]
    }
  } else {
    set x1 $x
    set x0 [expr {$x - $width}]
  }
  set y1 [expr {$y0 + $height}]
  set core [$block getCoreArea]
  if {$x0 < [microns [$core xMin]] - 0.01 || $x1 > [microns [$core xMax]] + 0.01} {
    utl::error FLW 935 [format "The %s fence's %.0f um2 need %.0f um of band, past the core's edge." $name $area $width]
  }
  set boxes [list [list $x0 $x1]]
  if {$x0 < $result_x1 && $x1 > $result_x0} {
    set boxes [list [list $x0 $result_x0] [list $result_x1 $x1]]
  }
  dict set ::fence_box $name [list $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box left right
    if {$right > $left} {
      odb::dbBox_create $region [dbu $left] [dbu $y0] [dbu $right] [dbu $y1]
    }
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  utl::info FLW 936 [format "%s: %d cells, %.0f um2 with scan flops, fenced in (%.2f, %.2f) to (%.2f, %.2f), %.0f%% full." \
    $name [dict size $members] $area $x0 $y0 $x1 $y1 [expr {100 * $area / $width / $height}]]
  return [expr {$side > 0 ? $x1 : $x0}]
}
# Free strips
# No register stands in the north gap or east of the north row, which lie furthest from the clock
# pin. The blockages are soft, because the taps and the SRAM address drivers stand there already,
# and the repair may still put buffers on the wires that cross them.
foreach {name box} [list north_gap [list $core_x0 $north_top $core_x1 $core_y1] \
    north_east [list [expr {$north_east + $halo_x}] [expr {$north_bottom - $halo_y}] $core_x1 $core_y1]] {
  lassign $box left bottom right upper
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $upper]]
  $blockage setSoft
  utl::info FLW 947 [format "Placement blocked in the %s, (%.2f, %.2f) to (%.2f, %.2f)." $name $left $bottom $right $upper]
}

# Unit fences in the south band
# Each fence is sized for its cells at the placed density below. Other cells join the fences during
# placement, which took the flop stages from 45% to 46.4% (compact-03), so the fences are drawn 3
# points emptier than the placed density that they must keep. The flop stages (5 to 11) start where
# u_delay128 reads into the band, and the peak detector follows them towards the result pins, or
# stands beside the result pins where the flop stages are elsewhere. The register file's fence,
# 2 points emptier because the port buffers and the sequencer join it, ends one channel past its
# last pin. Centred under its pins it took the wire at global routing from 1.96 to 2.10 m, and drawn
# over all of the band under its pins at 15% to 2.14 m (compact-03), because the FFT's stages 2 to 4
# and the sequencer, which stand at the band's east end, then went to the channel.
set fence_fill 0.42
set fences [dict create peak_detector {^u_peak\.} flop_stages {^u_fft\.u_(s|p)([5-9]|1[01])(_|\.)} register_file {^u_regs\.}]
set band_height [expr {$south_top - $core_y0}]
set register_east 0.0
foreach bterm [$block getBTerms] {
  if {[string match reg_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set register_east [expr {max($register_east, [microns $pin_x])}]
  }
}
set register_west [steer register_file [dict get $fences register_file] \
  [expr {$core_x0 + $site_width * round(($register_east + $channel - $core_x0) / $site_width)}] -1 $core_y0 $band_height \
  [expr {$fence_fill - 0.02}]]
set start [expr {$core_x0 + $site_width * ceil(($result_east - $core_x0) / $site_width)}]
switch -- $candidate {
  A { set plan [list peak_detector $start] }
  B { set plan [list flop_stages $start] }
  C { set plan [list flop_stages $core_x0] }
}
set x $start
foreach {name from} $plan {
  if {$from ne {}} {
    set x $from
  }
  set x [steer $name [dict get $fences $name] $x 1 $core_y0 $band_height $fence_fill]
  if {$x > $register_west} {
    utl::error FLW 948 [format "The %s fence runs to x = %.2f um, into the register file's fence at %.2f um." $name $x $register_west]
  }
}
set regions [open $::env(RESULTS_DIR)/regions.txt w]
dict for {name box} $::fence_box {
  puts $regions "region $name [join [lmap value $box {format %.2f $value}]]"
}
puts $regions [format "region south_band %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $south_top]
puts $regions [format "region channel %.2f %.2f %.2f %.2f" $core_x0 [expr {$middle_top + $halo_y}] $core_x1 [expr {$north_bottom - $halo_y}]]
close $regions
