# Clock arrival at every clock pin of a routed layout, at one corner, into CLOCK_TABLE

set_thread_count $::env(CLOCK_THREADS)
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_LEFS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 980 "Cannot read $file."
  }
}

# Views and layout
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Functional constraints on the built tree
# The constraints propagate the clocks and bring the derates. Analysis is set to OCV explicitly so
# that early and late arrivals both carry them.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_operating_conditions -analysis_type on_chip_variation

# Clock path of a pin
# The pin's clock net is followed up through single-input cells to the clock gate (a cell with a GCLK
# pin), port or tie cell that heads its branch. The list holds the cells on the way, nearest first,
# then the head.
proc clock_path {iterm} {
  set cells {}
  set head {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list $cells [expr {$head ne {} ? $head : [$bterm getName]}]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]

    # A gate below another one, such as a register bank's gate behind a tap, is passed through
    # to its clock input, and the gate nearest the port heads the branch
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set head [$inst getName]
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list $cells [expr {$head ne {} ? $head : [$inst getName]}]]
    }
    lappend cells $inst
  }
  return [list $cells [expr {$head ne {} ? $head : "undriven"}]]
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Arrival rows
# One row for each clock and launching edge at the pin: rise and fall arrivals, early and late, in ns
# from time zero. An edge that does not reach the pin is written as a dash.
proc write_arrivals {table pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set name [get_full_name $pin]
  set rows 0
  foreach {- clock edge rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    puts $table [join [list arrival $name $clock $edge \
      {*}[lmap time [list $rise_early $rise_late $fall_early $fall_late] { string map {--- -} $time }]] \t]
    incr rows
  }
  return $rows
}

set table [open $::env(CLOCK_TABLE) w]
puts $table [join [list corner $::env(CLOCK_CORNER) $::env(CLOCK_TAP_PATTERN)] \t]
foreach clock [all_clocks] {
  puts $table [join [list clock [get_name $clock] [get_property $clock period]] \t]
}

# Port registers
# Each register that ends a path from a data input or starts one to an output, in functional mode.
# The test pins are held constant here and start no path. The reset paths are bounded without the
# clock latency, so their synchronizers are left out too.
set port_pins [get_fanin -to [all_outputs] -startpoints_only -flat]
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {scan_en test_mode} && ![string match {scan_in*} $name] && ![string match *_rst_n $name]} {
    lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
}
set port_registers [dict create]
foreach pin $port_pins {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Registers and SRAMs
# Every clock pin gets its kind, branch, tap and the number of buffers and inverters from the tap down.
# Where no cell on the path matches the tap pattern, the first cell below the branch head stands in.
set tap_pattern $::env(CLOCK_TAP_PATTERN)
set arrivals 0
foreach pin [all_registers -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
  lassign [clock_path $iterm] cells head
  set tap -
  set matched 0
  foreach cell $cells {
    if {[regexp -- $tap_pattern [$cell getName]]} {
      set tap [$cell getName]
      set matched 1
      break
    }
  }
  if {!$matched && [llength $cells]} {
    set tap [[lindex $cells end] getName]
  }
  set levels 0
  foreach cell $cells {
    incr levels [is_repeater $cell]
    if {[$cell getName] eq $tap} {
      break
    }
  }
  set port [dict exists $port_registers [get_full_name [$pin instance]]]
  puts $table [join [list pin [get_full_name $pin] $kind $head $tap $matched $levels $port] \t]
  incr arrivals [write_arrivals $table $pin]
}

# Clock gates, at their clock input and gated output
foreach gated [get_pins -quiet */GCLK] {
  set inst [$gated instance]
  set input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  set head [lindex [clock_path [lindex [sta::sta_to_db_pin $input] 0]] 1]
  puts $table [join [list pin [get_full_name $input] gate_in $head - 0 0 0] \t]
  incr arrivals [write_arrivals $table $input]
  puts $table [join [list pin [get_full_name $gated] gate_out [get_full_name $inst] - 0 0 0] \t]
  incr arrivals [write_arrivals $table $gated]
}

utl::info FLW 981 "$::env(CLOCK_CORNER): $arrivals arrival rows, [dict size $port_registers] port registers."
puts $table end
close $table
