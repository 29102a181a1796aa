# Clock trunks, gates and taps ahead of the tree builder

source [file join [file dirname [info script]] cell_padding.tcl]

# The flow sources this file inside a procedure, and the procedures below share these
global made macro_boxes macro_rows taps stages region_span region_most region_least region_tiny fast_weight

set block [ord::get_db_block]
set library sky130_fd_sc_hd
set root_cell ${library}__clkbuf_8
set gate_cell ${library}__sdlclkp_4
set tie_cell ${library}__conb_1
set trunk_cell ${library}__clkinv_8
set made {}

proc microns {point} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point {expr {double($value) / $units}}]
}

proc pin_xy {pin} {
  set port [get_ports -quiet [get_full_name $pin]]
  if {$port ne {}} {
    lassign [[[ord::get_db_block] findBTerm [get_full_name $port]] getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  return [microns [list $x $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Macro outlines with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins left bottom right top
    lappend macro_boxes [microns [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]]
  }
}

proc in_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc clear_of_macros {point} {
  # Nearest edge of the macro that covers the point
  set box [in_macro $point]
  if {$box eq {}} {
    return $point
  }
  lassign $point x y
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] [list $x0 $y]] [list [expr {$x1 - $x}] [list $x1 $y]] \
    [list [expr {$y - $y0}] [list $x $y0]] [list [expr {$y1 - $y}] [list $x $y1]]]
  return [lindex [lsort -real -index 0 $moves] 0 1]
}

# A new cell of the given master that drives the given pins, which share one net, from that net
proc add_driver {name master point loads {net {}}} {
  if {$net eq {}} {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
  }
  make_instance $name $master
  lassign [clear_of_macros $point] x y
  place_inst -name $name -location [list $x $y] -status PLACED
  make_net ${name}_net
  foreach pin $loads {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    connect_pin ${name}_net $pin
  }
  connect_pin $net [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
  connect_pin ${name}_net [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  lappend ::made $name
  return $name
}

proc move_cell {name point} {
  lassign [clear_of_macros [inside_core $point]] x y
  place_inst -name $name -location [list $x $y] -status PLACED
}

proc inside_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [microns [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] x0 y0 x1 y1
  lassign $point x y
  return [list [expr {min(max($x, $x0 + 2.0), $x1 - 12.0)}] [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]]
}

proc resize_cell {name master} {
  replace_cell [get_cells $name] $master
}

# Point at the given length along the L from one point to another, over the corner that crosses
# fewer macros
proc route_corner {from to} {
  set best {}
  foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
    set blocked 0
    foreach {a b} [list $from $corner $corner $to] {
      for {set step 1} {$step < 20} {incr step} {
        set point [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $step / 20.0}] \
          [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $step / 20.0}]]
        if {[in_macro $point] ne {}} {
          incr blocked
        }
      }
    }
    lappend best [list $blocked $corner]
  }
  return [lindex [lsort -integer -index 0 $best] 0 1]
}

proc point_along {from to length} {
  set corner [route_corner $from $to]
  set first [distance $from $corner]
  if {$length > $first} {
    set from $corner
    set corner $to
    set length [expr {$length - $first}]
  }
  set leg [distance $from $corner]
  set share [expr {$leg > 0 ? min(1.0, $length / $leg) : 0.0}]
  return [list [expr {[lindex $from 0] + ([lindex $corner 0] - [lindex $from 0]) * $share}] \
    [expr {[lindex $from 1] + ([lindex $corner 1] - [lindex $from 1]) * $share}]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point end-1]}]
    set y [expr {$y + [lindex $point end]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Sink regions
# Sinks are first parted by the floorplan's bands, which the macro rows bound: the south band, the
# middle row's channels, the channel between the rows and the north row. Within a band they are
# split where they lie furthest apart, until each region is small enough for two builder levels.
proc split_region {sinks span most} {
  set lows {1e9 1e9}
  set highs {-1e9 -1e9}
  foreach sink $sinks {
    foreach axis {0 1} {
      set value [lindex $sink [expr {$axis + 1}]]
      lset lows $axis [expr {min([lindex $lows $axis], $value)}]
      lset highs $axis [expr {max([lindex $highs $axis], $value)}]
    }
  }
  set width [expr {[lindex $highs 0] - [lindex $lows 0]}]
  set height [expr {[lindex $highs 1] - [lindex $lows 1]}]
  if {($width <= $span && $height <= $span && [llength $sinks] <= $most) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set best_gap 0
  foreach axis {0 1} {
    set sorted [lsort -real -index [expr {$axis + 1}] $sinks]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index [expr {$axis + 1}]] - [lindex $sorted [expr {$index - 1}] [expr {$axis + 1}]]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set cut [list $axis $index]
      }
    }
  }
  if {$best_gap < 0.25 * $span} {
    set axis [expr {$width >= $height ? 0 : 1}]
    set cut [list $axis [expr {[llength $sinks] / 2}]]
  }
  lassign $cut axis index
  set sorted [lsort -real -index [expr {$axis + 1}] $sinks]
  return [concat [split_region [lrange $sorted 0 [expr {$index - 1}]] $span $most] \
    [split_region [lrange $sorted $index end] $span $most]]
}

proc band_of {x y} {
  set band 0
  foreach row $::macro_rows {
    lassign $row low high east
    if {$y > $low && $x > $east} {
      # Beside and above the east end of a row that is shorter than the core, where no macro parts
      # the logic
      return "[expr {$band + 1}] east"
    } elseif {$y >= $high} {
      incr band 2
    } elseif {$y > $low} {
      incr band 1
      break
    } else {
      break
    }
  }
  return $band
}

# Macro rows as y ranges, with the east end of each row
# A row's band is where every macro of the row stands. Logic under the shorter macros of a row, with
# nothing but the channel mouths beside it, belongs to the band below.
set macro_rows {}
set row_reach 0.0
foreach box [lsort -real -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $macro_rows] && $y0 < $row_reach} {
    lassign [lindex $macro_rows end] low high east
    lset macro_rows end [list [expr {max($y0, $low)}] [expr {min($y1, $high)}] [expr {max($x1, $east)}]]
    set row_reach [expr {max($y1, $row_reach)}]
  } else {
    lappend macro_rows [list $y0 $y1 $x1]
    set row_reach $y1
  }
}

# Root and gates
# The clock port drives one buffer at its pin, and that buffer drives only the clock gates beside
# it. The free registers get a gate of their own with its enable tied on, so that every branch
# passes one gate and the branches track each other at every corner. A closed gate stops its
# whole branch, trunk included.
unset_dont_touch [get_cells -filter "ref_name =~ *sdlclkp*"]
set clock_name core_clk
set port [get_ports $clock_name]
lassign [pin_xy $port] x y
set root_point [list $x [expr {$y + 10.0}]]
set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {get_full_name $pin}]
set root [add_driver ${clock_name}_root $root_cell $root_point $loads]

set free_gate ${clock_name}_free_gate
make_instance $free_gate $gate_cell
make_instance ${clock_name}_free_tie $tie_cell
lappend made $free_gate ${clock_name}_free_tie
make_net ${clock_name}_free_on
make_net ${clock_name}_free_off
connect_pin ${clock_name}_free_on ${clock_name}_free_tie/HI
connect_pin ${clock_name}_free_off ${clock_name}_free_tie/LO
connect_pin ${clock_name}_free_on $free_gate/GATE
connect_pin ${clock_name}_free_off $free_gate/SCE
connect_pin ${root}_net $free_gate/CLK
make_net ${free_gate}_net
connect_pin ${free_gate}_net $free_gate/GCLK

set gates {}
foreach pin $loads {
  set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
  if {[get_pins -quiet $cell/GCLK] ne {}} {
    lappend gates $cell
  } else {
    disconnect_pin ${root}_net $pin
    connect_pin ${free_gate}_net $pin
  }
}
lappend gates $free_gate

set beside 9.0
set offset 0
foreach gate $gates {
  incr offset
  move_cell $gate [list [expr {$x + $offset * $beside}] [lindex $root_point 1]]
}
move_cell ${clock_name}_free_tie [list [expr {$x + ($offset + 1) * $beside}] [lindex $root_point 1]]

# Gates on register banks
# A bank whose registers load in few cycles gets a clock gate on its own load enable, the net on the
# registers' DE pins traced back through its buffers, so that the registers keep their enable and
# the gate only stops the clock. Each gate's test enable is that of the search gates, so scan shift
# clocks every flop. A bank gate stands beside its search gate at the root and drives trunks of its
# own, like the other gates. The slot ring lies in the north-east corner, farthest from the root,
# and with a copy of its gate at each region, that gate and the builder level that it took added
# about 0.6 ns to the insertion. The enable has a full cycle to reach the root.
set bank_gate_cell ${library}__sdlclkp_4
set banks {
  peak_ring {u_peak.best u_peak.second u_peak.best_phase u_peak.best_offset u_peak.best_age u_peak.best_at_zero
             u_peak.best_at_one u_peak.value_zero u_peak.value_one u_peak.value_previous u_peak.value_before
             u_peak.history_max}
  core_config {u_regs.cfg_first u_regs.cfg_count u_regs.cfg_start u_regs.cmd_capture u_regs.cmd_search}
  search_config {u_seq.srch_first u_seq.srch_count u_seq.srch_start}
}
set test_enable [get_full_name [get_nets -of_objects [get_pins [lindex $gates 0]/SCE]]]

# The enable is followed up through the buffers and inverter pairs that placement put on it, to the
# gate that makes it
proc enable_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq {}} {
      break
    }
    set master [lindex [get_lib_cells -of_objects [get_cells -of_objects $driver]] 0]
    if {[get_property $master is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $master is_buffer]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  if {$depth == 50 || $inverted} {
    utl::error FLW 966 "Enable net [get_full_name $net] is buffered too deep or reaches its source inverted."
  }
  return [get_full_name $net]
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set bank_gates [dict create]
foreach {bank prefixes} $banks {
  set clocks {}
  set enables {}
  set count 0
  foreach prefix $prefixes {
    foreach cell [lsearch -all -inline -regexp $registers "^[string map {. \\.} $prefix](\\\[|\\\$|\$)"] {
      set enable [get_pins -quiet $cell/DE]
      if {$enable eq {}} {
        utl::error FLW 967 "$cell of bank $bank has no load enable pin."
      }
      set clock_pin [get_pins $cell/CLK]
      dict lappend clocks [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
      dict set enables [enable_source [get_nets -of_objects $enable]] 1
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 968 "No register of bank $bank found."
  }
  if {[dict size $enables] != 1 || [dict size $clocks] != 1} {
    utl::error FLW 969 "Bank $bank has [dict size $enables] load enables and [dict size $clocks] clock nets."
  }
  set gate ${bank}_gate_0
  make_instance $gate $bank_gate_cell
  lappend made $gate
  connect_pin [lindex [dict keys $enables] 0] $gate/GATE
  connect_pin $test_enable $gate/SCE
  lassign [dict keys $clocks] clock_net
  connect_pin $clock_net $gate/CLK
  make_net ${gate}_net
  connect_pin ${gate}_net $gate/GCLK
  foreach pin [dict get $clocks $clock_net] {
    disconnect_pin $clock_net $pin
    connect_pin ${gate}_net $pin
  }
  dict set bank_gates $gate [list $bank [lindex [dict keys $enables] 0]]
  move_cell $gate [list [expr {$x + [dict size $bank_gates] * $beside}] [expr {[lindex $root_point 1] + 5.44}]]
  lappend gates $gate
  utl::info FLW 970 [format "%s: %d registers gated by %s." $bank $count [lindex [dict keys $enables] 0]]
}

# Regions and taps
set region_span 700.0
set region_most 450
set region_least 150
set region_tiny 28
set taps {}
proc regions_of {sinks {most 0}} {
  if {$most == 0} {
    set most $::region_most
  }
  # A macro's clock pins go one by one to the region nearest each of them, because a macro's two
  # pins stand on opposite faces, and together they took a region's builder tree across the macro
  set bands [dict create]
  set singles {}
  foreach sink $sinks {
    if {[[[[lindex [sta::sta_to_db_pin [get_pins [lindex $sink 0]]] 0] getInst] getMaster] isBlock]} {
      lappend singles [list $sink]
    } else {
      dict lappend bands [band_of [lindex $sink 1] [lindex $sink 2]] $sink
    }
  }
  set regions {}
  dict for {band members} $bands {
    lappend regions {*}[split_region $members $::region_span $most]
  }
  return [join_small [concat $regions $singles] $most]
}

proc region_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Small regions
# A region too small for the builder's two levels would arrive early, so it joins the nearest region
# of its branch, as long as the two together stay within the region span and size. One that has no
# such neighbour keeps a tap of its own, and the trim brings it to the target. A region of no more
# than one leaf, such as a macro's clock pin, joins the region with the sink nearest to its own,
# within the span where there is one and however far where there is none, because a tap of its own
# would arrive far too early. It never joins another such region: chains of them reached across the
# die, and their builder tree then set the tap's insertion. No sink is ever left without a region.
proc join_small {regions most} {
  while 1 {
    set order {}
    set index 0
    foreach region $regions {
      lappend order [list [llength $region] $index]
      incr index
    }
    set order [lsort -integer -index 0 $order]
    set joined 0
    foreach entry $order {
      lassign $entry size index
      if {$size >= $::region_least} {
        break
      }
      set region [lindex $regions $index]
      set point [centre $region]
      set best {}
      for {set other 0} {$other < [llength $regions]} {incr other} {
        if {$other == $index} {
          continue
        }
        if {$size <= $::region_tiny && [llength [lindex $regions $other]] <= $::region_tiny} {
          continue
        }
        set merged [concat $region [lindex $regions $other]]
        lassign [region_box $merged] x0 y0 x1 y1
        set wide [expr {$x1 - $x0 > $::region_span || $y1 - $y0 > $::region_span}]
        if {[llength $merged] > $most || ($size > $::region_tiny && $wide)} {
          continue
        }
        if {$size <= $::region_tiny} {
          set gap 1e9
          foreach own $region {
            foreach sink [lindex $regions $other] {
              set gap [expr {min($gap, [distance [lrange $own 1 2] [lrange $sink 1 2]])}]
            }
          }
        } else {
          set gap [distance $point [centre [lindex $regions $other]]]
        }
        if {$size <= $::region_tiny && $wide} {
          set gap [expr {$gap + 1e6}]
        }
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $other]
        }
      }
      if {$best ne {}} {
        set other [lindex $best 1]
        lset regions $other [concat [lindex $regions $other] $region]
        set regions [lreplace $regions $index $index]
        set joined 1
        break
      }
    }
    if {!$joined} {
      return $regions
    }
  }
}

proc sinks_of {net} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lappend sinks [list [get_full_name $pin] {*}[pin_xy $pin]]
  }
  return $sinks
}

foreach gate $gates {
  set name [string map {.u_cell {}} $gate]
  set net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]

  # A search gate's bank gates hang on its own net, beside it, and take no tap
  set sinks {}
  foreach sink [sinks_of $net] {
    set cell [get_full_name [get_cells -of_objects [get_pins [lindex $sink 0]]]]
    if {![dict exists $bank_gates $cell]} {
      lappend sinks $sink
    }
  }
  set index 0
  foreach region [regions_of $sinks] {
    set point [clear_of_macros [centre $region]]
    set pins [lmap sink $region {lindex $sink 0}]
    lappend taps [list $gate ${name}_tap_$index $point $pins $pins ${name}_tap_${index}_net]
    incr index
  }
}

# Trunks
# Every tap is three inverter stages from its gate: a head beside the gate and a second stage for
# each group of nearby taps, then a third stage for each tap. Each group has a head of its own, so
# that trimming one group leaves the others alone. With the tap's own inverter the sinks see the
# clock of the pin. The second stage starts halfway along the way from the gate to its group, and
# the third halfway from the second stage to its tap.
set group_radius 600.0
set trunk {}
set stages {}
foreach gate $gates {
  set name [string map {.u_cell {}} $gate]
  set gate_point [pin_xy [get_pins $gate/GCLK]]
  set net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  set own [lsearch -all -inline -index 0 $taps $gate]

  # Taps
  foreach tap $own {
    lassign $tap - tap_name point sinks loads
    add_driver $tap_name $trunk_cell $point $loads $net
  }

  # Groups, nearest first
  set groups {}
  foreach tap $own {
    set point [lindex $tap 2]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[distance [centre [lmap member [lindex $groups $index] {lindex $member 2}]] $point] <= $group_radius} {
        lset groups $index [concat [lindex $groups $index] [list $tap]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $tap]
    }
  }

  set index 0
  foreach group $groups {
    set group_point [centre [lmap member $group {lindex $member 2}]]
    set middle [point_along $gate_point $group_point [expr {0.5 * [distance $gate_point $group_point]}]]
    set thirds {}
    foreach tap $group {
      lassign $tap - tap_name point
      set third_point [point_along $middle $point [expr {0.5 * [distance $middle $point]}]]
      lappend thirds [add_driver ${name}_drive_[string range $tap_name [string length ${name}_tap_] end] $trunk_cell $third_point [list $tap_name/A] $net]/A
      dict set trunk $tap_name [list $name ${name}_stage_$index ${name}_drive_[string range $tap_name [string length ${name}_tap_] end]]
    }
    add_driver ${name}_stage_$index $trunk_cell $middle $thirds $net
    add_driver ${name}_head_$index $trunk_cell $gate_point [list ${name}_stage_$index/A] $net
    dict set stages ${name}_stage_$index [list $gate_point $group_point [distance $gate_point $middle] 0.0]
    incr index
  }
  utl::info FLW 960 [format "%s: %d taps in %d groups." $name [llength $own] [llength $groups]]
}

# A gate drives its heads and bank gates alone. A register left on a gate's own net would get no
# leaves, and its load would slow every trunk behind that gate.
foreach gate $gates {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {_head_[0-9]+$} $cell] && ![dict exists $bank_gates $cell]} {
      utl::error FLW 958 "$cell is clocked by $gate outside every region."
    }
  }
}
detailed_placement

# Leaves
set builder_nets [list [get_full_name [get_nets -of_objects [get_ports host_clk]]]]
set builder_nets [lsort -unique [concat $builder_nets [lmap tap $taps {lindex $tap 5}]]]
# host_clk's gates from synthesis
# Each drives its few registers through one clock buffer placed here, so that their edge is sharp,
# and the builder balances the gate's clock pin against the rest of host_clk, counting the time
# behind it. Given as nets of their own, the gates' branches would not be balanced.
set host_buffer_cell ${library}__clkbuf_8
set host_gates {}
foreach gated [get_pins -quiet */GCLK] {
  set cell [get_full_name [get_cells -of_objects $gated]]
  if {[lsearch -exact $made $cell] >= 0 || [lsearch -exact $gates $cell] >= 0} {
    continue
  }
  lappend host_gates $cell
  set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $gated] -filter "direction == input"] {get_full_name $pin}]
  set point [centre [lmap pin $loads {pin_xy [get_pins $pin]}]]
  add_driver [string map {$ _} $cell]_buffer $host_buffer_cell $point $loads
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $builder_nets

# The flow's own call after this script gives the upper clock nets their non-default rules. They
# get them here already, so that the trim measures the wires that the tree keeps.
clock_tree_synthesis -keep_tree

# Taps without leaves
# The builder leaves a tap's net unbuffered where the tap has few registers, and the tap's clkinv_8
# then drives them over a few hundred microns: 32 flops over 433 um of wire read 263 ps of slew at
# ss (compact-03). Such a tap drives a clkbuf_8 at the centre of its registers instead.
set leaf_cell ${library}__clkbuf_8
foreach tap $taps {
  set tap_name [lindex $tap 1]
  set loads [lmap pin [get_pins -of_objects [get_nets [lindex $tap 5]] -filter "direction == input"] {get_full_name $pin}]
  set buffered 0
  foreach pin $loads {
    if {[string match *clkbuf* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      set buffered 1
    }
  }
  if {!$buffered && [llength $loads] > 8} {
    add_driver clkbuf_leaf_$tap_name $leaf_cell [centre [lmap pin $loads {pin_xy [get_pins $pin]}]] $loads
    utl::info FLW 951 "$tap_name: [llength $loads] sinks on a leaf of their own."
  }
}

# Trim
# Every tap is brought to one target arrival at the slow corner, 50 ps before the latest tap as
# built, on global routes with the router's own layers. A group whose latest tap is early moves its
# second stage on beyond its centre, away from the gate, so that its head and second stage drive
# more wire. Within a group, a tap is trimmed at its third stage. Moving that stage along the way
# from the second stage to the tap only hands wire from one driver to the other, so it changes the
# delay only where the two differ in size: an early tap's third stage first drops a size, and then
# moves back towards the second stage to take on more of the wire.
source [file join [file dirname [info script]] pre_global_route.tcl]

# A tap's arrival is the middle of the range over its registers, so that aligned taps leave only the
# widest range as skew. The SRAM clock pins are left out, as the skew leaves them out, because
# their early arrival pulled the middle of a few taps down by 0.15 ns.
proc tap_arrival {pins scene} {
  set registers {}
  foreach pin $pins {
    set master [[[lindex [sta::sta_to_db_pin [get_pins $pin]] 0] getInst] getMaster]
    if {![$master isBlock]} {
      lappend registers $pin
    }
  }
  set values {}
  foreach pin [expr {[llength $registers] ? $registers : $pins}] {
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $values]} {
    utl::error FLW 965 "No sink arrival below a tap."
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# The trim aligns a weighted mean of each tap's arrivals at the slow corner and at the fast corner,
# the latter scaled to the slow corner's insertion and weighted 1.5. A gate scales less between the
# corners than wire does, so taps behind a bank's gate run early at the fast corner and taps trimmed
# with long wires run late there. Trimmed on the slow corner alone, the fast corner's skew came out
# a larger share of its insertion than the slow corner's.
set fast_weight 3.0
proc measure_taps {{incremental 0}} {
  # Each round closes the incremental route of the moved cells' nets and is then measured on a
  # full route, as the global routing step will make it
  if {$incremental} {
    global_route -end_incremental
  }
  global_route
  estimate_parasitics -global_routing
  set slow [dict create]
  set fast [dict create]
  foreach tap $::taps {
    dict set slow [lindex $tap 1] [tap_arrival [lindex $tap 3] slow]
    dict set fast [lindex $tap 1] [tap_arrival [lindex $tap 3] fast]
  }
  set slow_mean [expr {[tcl::mathfunc::double [expr [join [dict values $slow] +]]] / [dict size $slow]}]
  set fast_mean [expr {[tcl::mathfunc::double [expr [join [dict values $fast] +]]] / [dict size $fast]}]
  set arrival [dict create]
  dict for {tap_name value} $slow {
    dict set arrival $tap_name [expr {($value + $::fast_weight * [dict get $fast $tap_name] * $slow_mean / $fast_mean) / (1.0 + $::fast_weight)}]
  }
  return $arrival
}

# Sizes of the third stage, strongest first, with the delay that a micron of its wire adds and the
# longest wire that keeps its edge within the transition limit at the slow corner
set sizes [list ${library}__clkinv_8 ${library}__clkinv_4 ${library}__clkinv_2 ${library}__clkinv_1]
set slope [dict create ${library}__clkinv_8 0.00045 ${library}__clkinv_4 0.0009 ${library}__clkinv_2 0.0018 \
  ${library}__clkinv_1 0.0036]
set longest [dict create ${library}__clkinv_8 1000.0 ${library}__clkinv_4 500.0 ${library}__clkinv_2 250.0 \
  ${library}__clkinv_1 125.0]
set settled 0.02
set shortest 15.0

set arrival [measure_taps]
set target [expr {[tcl::mathfunc::max {*}[dict values $arrival]] - 0.05}]
dict for {tap_name value} $arrival {
  lassign [dict get $trunk $tap_name] name stage drive
  utl::info FLW 961 [format "%-28s %5d sinks, mean arrival %.3f ns before trimming" $tap_name \
    [llength [lindex [lsearch -inline -index 1 $taps $tap_name] 3]] $value]
}

# The trim adds delay cells and wire, so taps further apart than the slot ring, about 2.8 mm from the
# root, and the result registers beside the root point to a broken region
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrival]] - [tcl::mathfunc::min {*}[dict values $arrival]]}]
if {$spread > 3.2} {
  utl::error FLW 959 [format "Taps as built lie %.3f ns apart, beyond the trim's reach." $spread]
}

# Delay cells
# A tap that arrives early by more than a few tenths of a nanosecond gets a chain of clkbuf_2 in
# front of it, beside the tap, and the trim below takes up only the rest. Trimmed by wire alone,
# such taps took up to 4 mm of detours along the core edge, whose delay the global-route estimate
# put up to 0.4 ns above the extracted layout's. Two more passes correct the count by the delay
# that each tap's chain was measured to add. The chain's short nets read up to three times their
# estimated load once routed, which clkbuf_1 felt at 0.02 to 0.04 ns a cell.
set delay_cell ${library}__clkbuf_2
set delay_first 0.26
set delay_next 0.16
set delays [dict create]
set delay_before $arrival
foreach pass {0 1 2} {
  global_route -start_incremental
  set changed 0
  foreach tap $taps {
    set tap_name [lindex $tap 1]
    set need [expr {$target - [dict get $arrival $tap_name]}]
    set cells [expr {[dict exists $delays $tap_name] ? [dict get $delays $tap_name] : {}}]
    set count [llength $cells]
    # Cells a tap should have, from the delay that its cells were measured to add, or from the
    # first cell's and the next cells' delay at the slow corner
    set added [expr {[dict get $arrival $tap_name] - [dict get $delay_before $tap_name]}]
    set total [expr {$added + $need}]
    if {$count > 0 && $added > 0.05} {
      set wanted [expr {int(round($total / ($added / $count)))}]
    } elseif {$total < $delay_first / 2.0} {
      set wanted 0
    } else {
      set wanted [expr {1 + int(round(($total - $delay_first) / $delay_next))}]
    }
    set wanted [expr {max(0, $wanted)}]
    for {set index $count} {$index < $wanted} {incr index} {
      set cell [regsub {_tap_([0-9]+)$} $tap_name {_delay_\1}]_$index
      add_driver $cell $delay_cell [pin_xy [get_pins $tap_name/A]] [list $tap_name/A]
      dict lappend delays $tap_name $cell
    }
    # Cells too many are taken out next to the tap
    for {set index $count} {$index > $wanted} {incr index -1} {
      set cell [lindex [dict get $delays $tap_name] end]
      set input [get_full_name [get_nets -of_objects [get_pins $cell/A]]]
      set output [get_full_name [get_nets -of_objects [get_pins $cell/X]]]
      disconnect_pin $output $tap_name/A
      disconnect_pin $input $cell/A
      delete_instance $cell
      delete_net $output
      connect_pin $input $tap_name/A
      dict set delays $tap_name [lrange [dict get $delays $tap_name] 0 end-1]
      set made [lsearch -all -inline -not -exact $made $cell]
    }
    if {$wanted != $count} {
      incr changed
    }
  }
  if {$changed == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  set arrival [measure_taps 1]
  set count 0
  dict for {tap_name cells} $delays {
    incr count [llength $cells]
  }
  utl::info FLW 979 [format "Delay cells, pass %d: %d taps changed, %d cells, taps from %.3f to %.3f ns against %.3f ns." $pass $changed \
    $count [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]] $target]
}

# A group whose latest tap is early moves its second stage on beyond its centre, away from the
# head, so that both the head and the second stage drive more wire; a late group moves it back.
# The taps of a group that moved wait for the next round before their third stages move.
set group_settled 0.05
set group_slope [dict create]
# The trim cells' places and sizes are kept for the round with the least spread between taps, and
# restored at the end
proc trim_state {} {
  set state {}
  foreach cell [get_cells -filter "ref_name =~ *clkinv*"] {
    set name [get_full_name $cell]
    if {[regexp {_(stage|drive)_[0-9]+$} $name]} {
      lappend state [list $name [get_property $cell ref_name] [[[ord::get_db_block] findInst $name] getLocation]]
    }
  }
  return $state
}
set best_spread [expr {[tcl::mathfunc::max {*}[dict values $arrival]] - [tcl::mathfunc::min {*}[dict values $arrival]]}]
set best_state [trim_state]
set best_arrival $arrival

for {set round 0} {$round < 24} {incr round} {
  set gain [expr {$round < 6 ? 0.6 : 0.35}]
  global_route -start_incremental
  set moved 0
  set resized {}
  set groups_of [dict create]
  dict for {tap_name record} $trunk {
    dict lappend groups_of [lindex $record 1] $tap_name
  }
  dict for {stage members} $groups_of {
    set sum 0.0
    set latest -1e9
    foreach tap_name $members {
      set sum [expr {$sum + [dict get $arrival $tap_name]}]
      set latest [expr {max($latest, [dict get $arrival $tap_name])}]
    }
    set mean [expr {$sum / [llength $members]}]

    # A group is trimmed by its latest tap, because a third stage can add delay to an early tap but
    # can hardly take it from a late one
    set need [expr {$target - $latest}]
    lassign [dict get $stages $stage] head_point group_point base shift
    if {[dict exists $group_slope $stage]} {
      lassign [dict get $group_slope $stage] previous_shift previous_mean rate
      if {abs($shift - $previous_shift) > 20.0 && ($mean - $previous_mean) / ($shift - $previous_shift) > 0.0002} {
        set rate [expr {($mean - $previous_mean) / ($shift - $previous_shift)}]
      }
    } else {
      set rate 0.0009
    }
    dict set group_slope $stage [list $shift $mean $rate]
    set settle [expr {[llength $members] > 1 ? $group_settled : $settled}]
    if {abs($need) <= $settle} {
      continue
    }
    # A late group whose second stage took size steps takes them back first. Moved back while
    # small, the stage would take over the head's wire and only slow the group further.
    set position [lsearch $sizes [get_property [get_cells $stage] ref_name]]
    if {$need < 0 && $position > 0} {
      resize_cell $stage [lindex $sizes [expr {$position - 1}]]
      lappend resized $stage
      incr moved
      continue
    }
    if {$need < 0 && $shift == 0.0} {
      continue
    }
    # The way out runs at least 2 mm inside the core, so that a group near its gate has as much wire
    # to take as a far one
    set reach [expr {max(4.0, 2000.0 / max(1.0, [distance $head_point $group_point]))}]
    set far [inside_core [list [expr {[lindex $head_point 0] + $reach * ([lindex $group_point 0] - [lindex $head_point 0])}] \
      [expr {[lindex $head_point 1] + $reach * ([lindex $group_point 1] - [lindex $head_point 1])}]]]
    set room [expr {max(0.0, [distance $head_point $far] - $base)}]
    set shift [expr {min($room, max(0.0, $shift + max(-300.0, min(300.0, $gain * $need / $rate))))}]
    set point [clear_of_macros [point_along $head_point $far [expr {$base + $shift}]]]

    # A second stage at the end of its way has run out of wire. It takes a size step instead, within
    # the wire that the new size may drive. One held at a macro's edge keeps its shift for the next
    # round. In either case its taps are trimmed at their third stages meanwhile.
    if {[distance $point [pin_xy [get_pins $stage/A]]] < 5.0} {
      dict set stages $stage [list $head_point $group_point $base $shift]
      set position [lsearch $sizes [get_property [get_cells $stage] ref_name]]
      set next [expr {$need > 0 ? $position + 1 : $position - 1}]
      set wire 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $stage/Y]] -filter "direction == input"] {
        set wire [expr {$wire + [distance [pin_xy [get_pins $stage/Y]] [pin_xy $load]]}]
      }
      if {($shift >= $room || $need < 0) && $next >= 0 && $next < 3 && \
          $wire <= [dict get $longest [lindex $sizes $next]]} {
        resize_cell $stage [lindex $sizes $next]
        lappend resized $stage
        incr moved
      }
      continue
    }
    move_cell $stage $point
    dict set stages $stage [list $head_point $group_point $base $shift]
    lappend resized $stage
    incr moved
  }

  foreach tap $taps {
    set tap_name [lindex $tap 1]
    lassign [dict get $trunk $tap_name] name stage drive
    set need [expr {$target - [dict get $arrival $tap_name]}]
    if {abs($need) <= $settled || $stage in $resized} {
      continue
    }
    set master [get_property [get_cells $drive] ref_name]
    set position [lsearch $sizes $master]
    set tap_point [pin_xy [get_pins $tap_name/A]]
    set stage_point [pin_xy [get_pins $stage/A]]
    set length [distance [pin_xy [get_pins $drive/A]] $tap_point]
    set rate [expr {[dict get $slope $master] - [dict get $slope [get_property [get_cells $stage] ref_name]]}]
    if {$rate <= 0.0} {
      if {$need > 0 && $position < [llength $sizes] - 1 && \
          $length <= [dict get $longest [lindex $sizes [expr {$position + 1}]]]} {
        resize_cell $drive [lindex $sizes [expr {$position + 1}]]
        incr moved
      }
      continue
    }
    set wanted [expr {$length + max(-300.0, min(300.0, $gain * $need / $rate))}]
    set limit [expr {min([dict get $longest $master], [distance $tap_point $stage_point])}]
    if {$wanted > $limit && $need > 0 && $position < [llength $sizes] - 1} {
      set master [lindex $sizes [expr {$position + 1}]]
      resize_cell $drive $master
      set wanted [expr {min($length, [dict get $longest $master])}]
    } elseif {$wanted < $shortest && $need < 0 && $position > 0} {
      set master [lindex $sizes [expr {$position - 1}]]
      resize_cell $drive $master
      set wanted $length
    } else {
      set wanted [expr {max($shortest, min($wanted, $limit))}]
    }
    move_cell $drive [point_along $tap_point $stage_point $wanted]
    incr moved
  }
  if {$moved == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  set arrival [measure_taps 1]

  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrival]] - [tcl::mathfunc::min {*}[dict values $arrival]]}]
  utl::info FLW 962 [format "Trim round %d: %d taps trimmed, taps from %.3f to %.3f ns against %.3f ns." $round $moved \
    [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]] $target]
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_state [trim_state]
    set best_arrival $arrival
  }
}

# Best round
# Only the cells that differ from it are put back, at their places of that round
if {$best_state ne [trim_state]} {
  global_route -start_incremental
  foreach entry $best_state {
    lassign $entry name master location
    set inst [$block findInst $name]
    if {[get_property [get_cells $name] ref_name] ne $master} {
      resize_cell $name $master
    }
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
    }
  }
  detailed_placement
  set arrival [measure_taps 1]
}
utl::info FLW 964 [format "Trim kept with taps from %.3f to %.3f ns." \
  [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]]]

foreach tap $taps {
  set tap_name [lindex $tap 1]
  lassign [dict get $trunk $tap_name] name stage drive
  utl::info FLW 963 [format "%-28s %5d sinks, %-26s %6.0f um to the tap, mean arrival %.3f ns" $tap_name \
    [llength [lindex $tap 3]] [get_property [get_cells $drive] ref_name] \
    [distance [pin_xy [get_pins $drive/A]] [pin_xy [get_pins $tap_name/A]]] [dict get $arrival $tap_name]]
}

# Test enables of host_clk's gates
# They move here from test_mode to scan_en. Synthesis leans on the gate for part of these registers'
# enable, so a gate that test_mode holds open would load them on other host writes in the capture
# cycles of a scan test, and the layout would differ there from the synthesized netlist and the RTL.
# With scan_en they open in shift alone. The scan swap joins them to test_mode all the same, and
# the move waits until the trim is done, because the trim settles differently for any change ahead
# of it: joined to scan_en at the scan swap, the placement moved and this tree gave 0.79 ns of skew
# (clock-04).
set scan_enable [get_full_name [get_nets -of_objects [get_ports scan_en]]]
foreach cell $host_gates {
  disconnect_pin [get_full_name [get_nets -of_objects [get_pins $cell/SCE]]] $cell/SCE
  connect_pin $scan_enable $cell/SCE
}
utl::info FLW 974 "[llength $host_gates] test enables of host_clk's gates joined to scan_en."

# The flow's own call keeps this tree, and the later steps leave its cells as they are
set_dont_touch [concat $made [get_cells -filter "ref_name =~ *dlclkp*"]]
set ::env(CTS_ARGS) -keep_tree
