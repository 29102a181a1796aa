# Scan chains stitched by location

source [file join [file dirname [info script]] free_strips.tcl]

# Chains 0 to 6 take the core_clk flops, the gated fft_clk and accum_clk ones included, and chain 7
# the host_clk flops, so no chain crosses a clock domain and none needs a lockup latch. Each core
# chain covers one vertical strip of the die, up its west half and down its east half, so both of
# its ends lie near the south edge where the scan pins are.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core_chains 7
set band_height 10.88
set tree_fanout 24
set tree_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "Port $name is missing."
  }
  return [$bterm getNet]
}

proc input_net {name} {
  # A port buffer, where placement put one, stands between the pin and the logic
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_source {flop} {
  # Back from the clock pin through buffers, inverters and clock gates to a port
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set input CLK
    } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
      set input A
    } else {
      return {}
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return {}
}

proc remove_dead_driver {net} {
  # Takes out a tie or buffer whose output no longer goes anywhere, and what fed only it
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq {}} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {__(conb|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops band} {
  # Bands from the bottom up, alternating in x
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc u_order {flops band} {
  # Up the west half of a strip and down its east half
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [snake $west $band] [lreverse [snake $east $band]]]
}

proc first_stage {flop} {
  # First flop of a synchronizer or reset synchronizer
  return [string match {*stage1_q*} [$flop getName]]
}

# Flops by clock domain
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source $inst] {
    core_clk { lappend core_flops $inst }
    host_clk { lappend host_flops $inst }
    default { utl::error FLW 931 "Scan flop [$inst getName] has no clock from core_clk or host_clk." }
  }
}
if {[llength $core_flops] < $core_chains || [llength $host_flops] == 0} {
  utl::error FLW 932 "[llength $core_flops] core_clk and [llength $host_flops] host_clk scan flops."
}

# Chain order
# The core flops are split into strips of equal count from west to east.
set band [expr {round($band_height * $dbu)}]
set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [centre $flop] 0] $flop}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [u_order [lmap item [lrange $by_x $first $last] {lindex $item 1}] $band]
}
lappend chains [u_order $host_flops $band]

# A chain that would end on a synchronizer's first stage ends on the last flop before it instead
set chains [lmap flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {[first_stage [lindex $flops $end]]} {
    utl::error FLW 933 "Every flop of a chain is a synchronizer's first stage."
  }
  concat [lreplace $flops $end $end] [list [lindex $flops $end]]
}]

# Scan data
# scan_out replaces the tie of the RTL, through an AND that holds it low outside shift.
set die [$block getDieArea]
set gates {}
set chain 0
foreach flops $chains {
  # Port buffer on scan_in where placement put none, kept from repair like the one on scan_out
  set input [input_net "scan_in\[$chain\]"]
  if {[llength [$input getBTerms]] > 0} {
    set in_pin [[lindex [$input getBTerms] 0] getBBox]
    set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm X] connect $input
    $in_buffer setLocation [$in_pin xMin] [expr {[$die yMin] + round(8 * $dbu)}]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1
  }
  [[lindex $flops 0] findITerm SCD] connect $input
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [[lindex $flops [expr {$index - 1}]] findITerm Q]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    [[lindex $flops $index] findITerm SCD] connect [$previous getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set output [port_net "scan_out\[$chain\]"]
  if {[llength [$output getBTerms]] > 1} {
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $output
  }
  set driver [driver_of $output]
  if {$driver ne {}} {
    set tie [$driver getInst]
    if {![regexp {__(conb|buf)_[0-9]+$} [[$tie getMaster] getName]]} {
      utl::error FLW 936 "scan_out\[$chain\] is driven by [$tie getName], not by a tie."
    }
    set feed NULL
    if {[$tie findITerm A] ne "NULL"} {
      set feed [[$tie findITerm A] getNet]
    }
    $driver disconnect
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
      remove_dead_driver $feed
    }
  }
  set last [[lindex $flops end] findITerm Q]
  if {[$last getNet] eq "NULL"} {
    $last connect [odb::dbNet_create $block "scan_chain_${chain}_end"]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [$last getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  set pin [[lindex [$output getBTerms] 0] getBBox]
  $gate setLocation [$pin xMin] [expr {[$die yMin] + round(15 * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend gates $gate

  # Port buffer, kept from repair, which would take it out where the port's budget is loose
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $output
  $buffer setLocation [$pin xMin] [expr {[$die yMin] + round(8 * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  utl::info FLW 934 "Chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr chain
}

# scan_en tree
# Every scan flop and output gate hangs on a tree of buffers built by halving the loads along the
# longer side until no group exceeds the fanout.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

set loads {}
foreach flop [concat {*}$chains] {
  lassign [centre $flop] x y
  lappend loads [list [$flop findITerm SCE] $x $y]
}
foreach gate $gates {
  lassign [centre $gate] x y
  lappend loads [list [$gate findITerm B] $x $y]
}

set level 0
set buffers 0
while {[llength $loads] > $tree_fanout} {
  set next {}
  set index 0
  foreach group [split_loads $loads $tree_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $tree_buffer "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
set root [input_net scan_en]
foreach load $loads {
  [lindex $load 0] connect $root
}
utl::info FLW 935 "scan_en drives $buffers buffers in $level levels."

# Supplies of the new cells
global_connect
