# Macro rows and pins in data-flow order

# Pin edges of the SRAMs in R0, from their LEFs:
#   south (met4)  din0, dout0, wmask0 and a few addr0 bits, the whole of port 0's data
#   west (met3)   clk0, csb0, web0 and most addr0 bits
#   east (met3)   csb1 and most addr1 bits
#   north (met4)  dout1, clk1 and a few addr1 bits
# The 32x256 and 32x512 macros also have a few addr1 bits on the south edge.
# The capture RAMs stay R0, so port 0 faces the channel below them. The delay RAMs read on port 1,
# so they are mirrored about the x axis (MX) to turn dout1 towards the south band. Their port 0 then
# faces north and its west-edge controls the 60 um channels. The accumulator RAM stays R0, so that
# din0 faces the read-add-write logic in the south band. Its read data leaves dout1 on the north
# edge and runs round the macro, in the read path, which has the time for it.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set channel 60.0
set north_gap 20.0
set row_gap 100.0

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

# Rows and orientations
set north_row {u_capture.u_ram0 u_capture.u_ram1}
set middle_row {u_fft.u_delay1024 u_fft.u_delay512 u_fft.u_delay256 u_fft.u_delay128 u_accum.u_ram}
set orientation [dict create \
  u_capture.u_ram0 R0 \
  u_capture.u_ram1 R0 \
  u_fft.u_delay1024 MX \
  u_fft.u_delay512 MX \
  u_fft.u_delay256 MX \
  u_fft.u_delay128 MX \
  u_accum.u_ram R0]

# Middle row width
# The row holds its macros, a channel between each pair and one at each end for the edge pins.
# A core too narrow for that sends the accumulator RAM to the north row.
set needed [expr {$channel * ([llength $middle_row] + 1)}]
foreach path $middle_row {
  set needed [expr {$needed + [lindex [macro_size [find_macro $path]] 0]}]
}
if {$needed > $core_width} {
  utl::warn FLW 902 [format "Middle row needs %.2f um, core is %.2f um wide: u_accum.u_ram moves to the north row." $needed $core_width]
  set middle_row [lrange $middle_row 0 end-1]
  lappend north_row u_accum.u_ram
} else {
  utl::info FLW 903 [format "Middle row needs %.2f um of %.2f um." $needed $core_width]
}

# North row
# Port 1 of the capture RAMs is tied off, but its pins on the north edge still need wires, so the
# row stays clear of the core's top edge.
set top [top_below [expr {$core_y1 - $north_gap}] $edge_pitch $edge_offset]
set x [expr {$core_x0 + $channel}]
set north_bottom $top
set previous {}
foreach path $north_row {
  set inst [find_macro $path]
  lassign [macro_size $inst] width height
  lassign [flush_to_core $x [expr {$top - $height}] $width $height $tap_row] x_placed y_placed
  place_sram $inst $x_placed $y_placed [dict get $orientation $path]
  set north_bottom [expr {min($north_bottom, $y_placed)}]
  if {$previous ne {}} {
    soft_channel $previous $inst $mouth
  }
  set previous $inst
  set x [expr {$x_placed + $width + $channel}]
}

# Middle row
# Top edges line up on the channel between the rows, where the write sides of the delays run.
set top [top_below [expr {$north_bottom - $row_gap}] $edge_pitch $edge_offset]
set x [expr {$core_x0 + $channel}]
set previous {}
foreach path $middle_row {
  set inst [find_macro $path]
  lassign [macro_size $inst] width height
  lassign [flush_to_core $x [expr {$top - $height}] $width $height $tap_row] x_placed y_placed
  place_sram $inst $x_placed $y_placed [dict get $orientation $path]
  if {$previous ne {}} {
    soft_channel $previous $inst $mouth
  }
  set previous $inst
  set x [expr {$x_placed + $width + $channel}]
}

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
set area 0.0
set registers 0
foreach inst [dict values $cluster] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {__(e?)df} [$master getName] {__s\1df}]]
  if {[regexp {__e?df} [$master getName]] && $twin ne "NULL"} {
    set master $twin
    incr registers
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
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
set region [odb::dbRegion_create $block result_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region result_cluster]
foreach inst [dict values $cluster] {
  $group addInst $inst
}
utl::info FLW 909 [format "%d cells, %d of them registers, fenced in (%.2f, %.2f) to (%.2f, %.2f) beside res_ready." \
  [dict size $cluster] $registers $x0 $y0 $x1 $y1]
