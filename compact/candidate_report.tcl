# Figures of a floorplan candidate for the side-by-side comparison at global routing

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 700 "$name is not set."
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    utl::error FLW 701 "$name: cannot read $path."
  }
  return $path
}

proc need_number {name} {
  set value [need $name]
  if {![string is double -strict $value]} {
    utl::error FLW 702 "$name is $value, not a number."
  }
  return $value
}

set database [need_file COMPARE_DB]
set candidate [need COMPARE_NAME]
set out_dir [need COMPARE_OUT]
file mkdir $out_dir

# A run that stops leaves none of the last run's files behind
foreach suffix {report.txt summary.txt wires.txt def marks.txt} {
  file delete $out_dir/$candidate.$suffix
}

set wires [need COMPARE_WIRES]
if {$wires ni {global_routing placement}} {
  utl::error FLW 703 "COMPARE_WIRES is $wires, not global_routing or placement."
}
set routed [expr {$wires eq "global_routing"}]
set_thread_count [need_number COMPARE_THREADS]

# Views and layout
# The SRAMs have a typical view only, which serves at every corner as in the flow.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir [need COMPARE_SRAM_DIR]
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
define_corners ss ff tt
foreach {corner cells} {ss ss_100C_1v60 ff ff_n40C_1v95 tt tt_025C_1v80} {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$cells.lib
  foreach macro $macros {
    set view $sram_dir/${macro}_TT_1p8V_25C.lib
    if {![file readable $view]} {
      utl::error FLW 704 "Cannot read $view."
    }
    read_liberty -corner $corner $view
  }
}
read_db $database
read_sdc [need_file COMPARE_SDC]
set_operating_conditions -analysis_type on_chip_variation
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -$wires

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $out_dir/$candidate.report.txt w]
set summary [dict create database $database wires $wires]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc say {text} {
  puts $::report $text
}

# Aligned columns, the first one to the left
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format [expr {[llength $cells] ? "%${width}s" : "%-${width}s"}] $cell]
    }
    say "  [join $cells {  }]"
  }
  say ""
}

say "Valga-ACQ floorplan candidate $candidate: $database"
say "Parasitics estimated from the [dict get {global_routing {global routes} placement placement} $wires], constraints from [need COMPARE_SDC]."
say ""

# Registers
# Every flip-flop but the spares, which are tied off and belong to no unit. Clock gates and SRAMs
# are not registers here.
set registers {}
set register_names [dict create]
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
    continue
  }
  dict set register_names [$inst getName] 1
  if {![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  utl::error FLW 705 "No registers found in $database."
}

# Unit groups
# The result cluster's registers count as their own group, whatever unit they come from. A stage
# of the FFT is its butterfly u_sN with the parts named u_sN_*, and its twiddle u_pN with u_pN_*.
proc unit_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "result_cluster"} {
    return "result registers"
  }
  set name [plain [$inst getName]]
  if {[regexp {^u_fft\.u_[sp]([0-9]+)[._]} $name -> stage]} {
    return [format "u_fft stage %02d" $stage]
  }
  if {[regexp {^(u_fft|u_capture|u_wipeoff|u_accum|u_peak|u_seq|u_regs)\.} $name -> unit]} {
    return [expr {$unit eq "u_fft" ? "u_fft rest" : $unit}]
  }
  return other
}

if {[$block findGroup result_cluster] eq "NULL"} {
  utl::error FLW 706 "No group result_cluster in $database."
}
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
  utl::error FLW 707 "No port core_clk in $database."
}
lassign [$clock_port getFirstPinLocation] found clock_x clock_y
if {!$found} {
  utl::error FLW 708 "Port core_clk has no placed pin."
}
set clock_x [microns $clock_x]
set clock_y [microns $clock_y]

set members [dict create]
foreach inst $registers {
  dict lappend members [unit_of $inst] $inst
}

say "1. Units"
say ""
say [format "Registers by unit group; distance is Manhattan from the core_clk pin at (%.1f, %.1f) to the register's centre, in um." $clock_x $clock_y]
say ""
set rows {}
set farthest_mean {"" -1}
set farthest_most {"" -1}
foreach unit [lsort [dict keys $members]] {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set sum_x 0.0
  set sum_y 0.0
  set sum_distance 0.0
  set most 0.0
  foreach inst [dict get $members $unit] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
    set sum_distance [expr {$sum_distance + $distance}]
    set most [expr {max($most, $distance)}]
  }
  set count [llength [dict get $members $unit]]
  set mean [expr {$sum_distance / $count}]
  if {$mean > [lindex $farthest_mean 1]} {
    set farthest_mean [list $unit $mean]
  }
  if {$most > [lindex $farthest_most 1]} {
    set farthest_most [list $unit $most]
  }
  lappend rows [list $unit $count [format "(%.1f, %.1f) to (%.1f, %.1f)" $x0 $y0 $x1 $y1] \
    [format "(%.1f, %.1f)" [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [format %.1f $mean] [format %.1f $most]]
}
table {group registers "bounding box" centroid "mean distance" "max distance"} $rows
say [format "Farthest group by mean distance: %s (%.1f um); by maximum distance: %s (%.1f um)." \
  {*}$farthest_mean {*}$farthest_most]
say [format "%d registers in %d groups; %d spare flip-flops left out." [llength $registers] [dict size $members] \
  [expr {[dict size $register_names] - [llength $registers]}]]
say ""
dict set summary registers [llength $registers]
dict set summary farthest_group [lindex $farthest_mean 0]
dict set summary farthest_group_mean_um [format %.1f [lindex $farthest_mean 1]]
dict set summary farthest_group_by_max [lindex $farthest_most 0]
dict set summary farthest_group_max_um [format %.1f [lindex $farthest_most 1]]

# Clock arrival
# The rise arrival at each register's clock pin, midway between the earliest early and the latest
# late arrival with the derates, as the project's own clock check reads it.
proc latency {pin scene clock period} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set early {}
  set late {}
  foreach {- name edge rise_early rise_late - -} [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$name ne $clock || $rise_early eq "---" || $rise_late eq "---"} {
      continue
    }
    set shift [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
    lappend early [expr {$rise_early - $shift}]
    lappend late [expr {$rise_late - $shift}]
  }
  if {![llength $early]} {
    utl::error FLW 709 "No $scene arrival of $clock at [get_full_name $pin]."
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}

# Tap of a register
# The clock net is followed up through buffers and inverters to the first cell named as a tap. A
# clock gate or port on the way ends the search.
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return "(port)"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "(undriven)"
    }
    if {[regexp {_tap_[0-9]+$} [$driver getName]]} {
      return [$driver getName]
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      return "(gate [$driver getName])"
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return "(cell [$driver getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "(not traced)"
}

set period [get_property [get_clocks core_clk] period]
set elsewhere [dict create]
foreach inst $registers {
  set pin [get_pins [$inst getName]/CLK]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {"core_clk" ni $clocks} {
    dict incr elsewhere [expr {[llength $clocks] ? [join $clocks ", "] : "no clock"}]
    continue
  }
  dict set clocked $inst [list [latency $pin ss core_clk $period] [latency $pin ff core_clk $period] [tap_of $inst]]
}
if {![info exists clocked]} {
  utl::error FLW 710 "No core_clk register has a clock arrival."
}

say "2. Clock tree"
say ""
say "Arrival of core_clk at its registers' clock pins (SRAM clock pins left out), propagated on the estimated wires, in ns."
say ""
set rows {}
foreach scene {ss ff} index {0 1} {
  set times [lmap {inst values} $clocked {lindex $values $index}]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  # Before the tree every arrival is ideal, and the share stands at zero
  set share [expr {$mean > 0.0 ? $skew / $mean : 0.0}]
  dict set clock_figures $scene [list $mean $skew $share]
  lappend rows [list $scene $count [format %.3f $mean] [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] \
    [format "%.1f %%" [expr {100.0 * $share}]]]
}
table {corner registers mean earliest latest skew skew/mean} $rows
lassign [dict get $clock_figures ss] mean_ss skew_ss share_ss
lassign [dict get $clock_figures ff] mean_ff skew_ff share_ff
set signoff_mean [need_number COMPARE_SIGNOFF_MEAN_NS]
set signoff_skew [need_number COMPARE_SIGNOFF_SKEW_NS]
set signoff_fast [need_number COMPARE_SIGNOFF_FAST_MEAN_NS]
say [format "Fast corner's share %.1f %% against the slow corner's %.1f %% (%s)." [expr {100 * $share_ff}] [expr {100 * $share_ss}] \
  [expr {$share_ff > $share_ss ? "larger, as the clock check would fail it" : "not larger"}]]
say [format "Against release 3.0's sign-off on its final layout: mean %.3f ns (%+.3f), skew %.3f ns (%+.3f) at ss, insertion %.3f ns (%+.3f) at ff." \
  $signoff_mean [expr {$mean_ss - $signoff_mean}] $signoff_skew [expr {$skew_ss - $signoff_skew}] \
  $signoff_fast [expr {$mean_ff - $signoff_fast}]]
set others [join [lmap {clocks count} $elsewhere {string cat "$count on $clocks"}] ", "]
say "Registers on other clocks, left out: [expr {$others eq "" ? "none" : $others}]."
say ""
foreach key {mean_arrival_ss skew_ss share_ss mean_arrival_ff skew_ff share_ff} value [list $mean_ss $skew_ss $share_ss $mean_ff $skew_ff $share_ff] {
  dict set summary $key [format %.4f $value]
}

set rows {}
set by_tap [dict create]
dict for {inst values} $clocked {
  dict lappend by_tap [lindex $values 2] $values
}
foreach tap [lsort -dictionary [dict keys $by_tap]] {
  set group [dict get $by_tap $tap]
  set ss [lmap values $group {lindex $values 0}]
  set ff [lmap values $group {lindex $values 1}]
  lappend rows [list $tap [llength $group] [format %.3f [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}]] \
    [format %.3f [tcl::mathfunc::min {*}$ss]] [format %.3f [tcl::mathfunc::max {*}$ss]] \
    [format %.3f [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}]]]
}
say "Taps (the first cell named *_tap_N above each register), arrival in ns:"
table {tap registers "ss mean" "ss earliest" "ss latest" "ff mean"} $rows

set order [lsort -real -index 1 [lmap {inst values} $clocked {list $inst [lindex $values 0]}]]
set rows {}
foreach {kind entries} [list earliest [lrange $order 0 4] latest [lreverse [lrange $order end-4 end]]] {
  foreach entry $entries {
    lassign $entry inst ss
    lassign [centre $inst] x y
    lappend rows [list $kind [plain [$inst getName]] [unit_of $inst] [lindex [dict get $clocked $inst] 2] [format %.3f $ss] \
      [format %.3f [lindex [dict get $clocked $inst] 1]] [format "(%.1f, %.1f)" $x $y]]
  }
}
say "Earliest and latest registers at ss:"
table {"" register group tap ss ff location} $rows

# Wire lengths
# The router's own measure of each net's global route, read back from the database's guides. It
# counts one gcell more per wire than the guides' centres, so that it adds up to the router's total.
set length [dict create]
set unrouted {}
if {$routed} {
  set routed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getGuides]]} {
      lappend routed_nets [$net getName]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {![llength $routed_nets]} {
    utl::error FLW 711 "No net of $database has a global route."
  }
  set length_file $out_dir/$candidate.wires.txt
  suppress_message GRT 237
  report_wire_length -net $routed_nets -global_route -file $length_file
  set file [open $length_file]
  gets $file
  while {[gets $file line] >= 0} {
    if {![regexp {^\S+: (\S+) (\S+) } $line -> name value]} {
      utl::error FLW 712 "$length_file: line not understood: $line"
    }
    dict set length $name $value
  }
  close $file
  if {[dict size $length] != [llength $routed_nets]} {
    utl::error FLW 713 "$length_file has [dict size $length] nets, [llength $routed_nets] were asked for."
  }
}

# A net of one pin needs no route, and any other net must have one
proc net_length {net} {
  if {!$::routed || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 0.0
  }
  if {![dict exists $::length [$net getName]]} {
    utl::error FLW 739 "Net [$net getName] has no global route."
  }
  return [dict get $::length [$net getName]]
}

proc show_length {value} {
  return [expr {$::routed ? [format %.0f $value] : "n/a"}]
}

# Activity
# Only the pins and ports of the synthesized netlist take the sign-off activity, so that every
# layout gets the same annotation. The tree, repair and hold buffers are named by each layout
# differently, and the timer propagates their activity from the annotated pins.
set synthesized [dict create]
set file [open [need_file COMPARE_NETLIST]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*sky130_\S+\s+(\S+)\s*\(} $line -> name]} {
    dict set synthesized [plain $name] 1
  }
}
close $file
if {![dict size $synthesized]} {
  utl::error FLW 714 "No cells in [need COMPARE_NETLIST]."
}

set activity_file [need_file COMPARE_ACTIVITY]
set activity [dict create]
set closed 0
set file [open $activity_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      utl::error FLW 715 "$activity_file:$number: values not understood."
    }
    dict set activity [regsub -all {\\(.)} $name {\1}] [list $density $duty]
  } elseif {[string match "foreach {objects setter}*" $line]} {
    set closed 1
    break
  } else {
    utl::error FLW 716 "$activity_file:$number: line not understood."
  }
}
close $file
if {![dict size $activity] || !$closed} {
  utl::error FLW 717 "$activity_file: no activity, or its closing block is missing."
}

# Clock ports keep the activity of their clock, which equals the file's.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set by_value [dict create]
set applied 0
set layout_cells 0
set used [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activity $name]} {
    continue
  }
  dict set used $name 1
  if {![dict exists $synthesized [plain [get_full_name [$pin instance]]]]} {
    incr layout_cells
    continue
  }
  dict lappend by_value [dict get $activity $name] $pin
  incr applied
}
set ports 0
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {![dict exists $activity $name]} {
    continue
  }
  dict set used $name 1
  if {[get_property $port direction] ne "input" || $name in $clock_sources} {
    continue
  }
  lassign [dict get $activity $name] density duty
  set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
  incr ports
}
dict for {value pins} $by_value {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
}
if {!$applied} {
  utl::error FLW 718 "No pin of $database is named in $activity_file."
}

# One annotated pin read back, as a check of the units
set sample [lindex [dict values $by_value] 0 0]
set expected [lindex [dict get $activity [string map {\\ {} / .} [get_full_name $sample]]] 0]
set found [lindex [get_property $sample activity] 0]
if {abs($found - $expected) > 1e-3 * max(abs($expected), 1.0)} {
  utl::error FLW 719 "Activity read back at [get_full_name $sample] is $found, the file gives $expected."
}

# Power at the typical corner
with_output_to_variable text {report_power -corner tt -format json -digits 6}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
      $text -> internal switching leakage total]} {
    utl::error FLW 720 "No $group power in the power report."
  }
  dict set power $group [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
set power_total [lindex [dict get $power Total] 3]
set power_clock [lindex [dict get $power Clock] 3]
if {$power_total <= 0} {
  utl::error FLW 721 "The power report gives no total."
}

proc cell_power {name} {
  return [expr {1e3 * [lindex [sta::instance_power [get_cells $name] [sta::find_scene tt]] 3]}]
}

# Clock network
# Each clock is followed from its port through buffers, inverters and clock gates, the gate entered
# at CLK and left at GCLK. Each cell belongs to the nearest gate above it, and the cells above the
# first gate to the clock's root.
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

set branch [dict create]
set network_nets [dict create]
foreach clock {core_clk host_clk} {
  set queue [list [list [[$block findBTerm $clock] getNet] "$clock root"]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net owner
    dict set network_nets [$net getName] $owner
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [signal_pins $inst OUTPUT]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
        set cell_owner [expr {$clock eq "core_clk" ? [$inst getName] : "$clock gates"}]
      } elseif {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
        set output [lindex $outputs 0]
        set cell_owner $owner
      } else {
        continue
      }
      if {[dict exists $branch [$inst getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      dict set branch [$inst getName] $cell_owner
      lappend queue [list [$output getNet] $cell_owner]
    }
  }
}

proc clock_part {name owner} {
  if {$name eq $owner} {
    return gate
  }
  foreach {part pattern} {trunk {_(head|stage|drive|tap)_[0-9]+$|_root$} trim {_delay_[0-9]+_[0-9]+$} builder {^clkbuf_}} {
    if {[regexp $pattern $name]} {
      return $part
    }
  }
  return other
}

set parts {gate trunk trim builder other}
set clock_rows [dict create]

proc add_to {owner key value} {
  if {![dict exists $::clock_rows $owner]} {
    dict set ::clock_rows $owner [dict create gate 0.0 trunk 0.0 trim 0.0 builder 0.0 other 0.0 cells 0 trunk_wire 0.0 leaf_wire 0.0]
  }
  dict set ::clock_rows $owner $key [expr {[dict get $::clock_rows $owner $key] + $value}]
}

dict for {name owner} $branch {
  set part [clock_part $name $owner]
  add_to $owner $part [cell_power $name]
  add_to $owner cells 1

  # Trunk wire runs from the gate to the taps' inputs, leaf wire from the taps down
  set output [lindex [signal_pins [$block findInst $name] OUTPUT] 0]
  set trunk [expr {$part in {gate trim} || ($part eq "trunk" && ![regexp {_tap_[0-9]+$} $name])}]
  add_to $owner [expr {$trunk ? "trunk_wire" : "leaf_wire"}] [net_length [$output getNet]]
}
foreach clock {core_clk host_clk} {
  add_to "$clock root" trunk_wire [net_length [[$block findBTerm $clock] getNet]]
}
set named_gates {u_fft_gate.u_cell u_accum_gate.u_cell core_clk_free_gate}
foreach gate $named_gates {
  if {![dict exists $clock_rows $gate]} {
    utl::error FLW 722 "Clock gate $gate is not on core_clk's tree."
  }
}
set bank_gates [lsort -dictionary [lmap owner [dict keys $clock_rows] {
  expr {[regexp {_gate_[0-9]+$} $owner] ? $owner : [continue]}
}]]
set row_order [concat {{core_clk root}} $named_gates $bank_gates]
foreach owner [lsort [dict keys $clock_rows]] {
  if {$owner ni $row_order} {
    lappend row_order $owner
  }
}

say "3. Power"
say ""
say "Typical corner (tt_025C_1v80 cells, the SRAMs' TT views) with the estimated wires, in mW."
say [format "Sign-off activity applied to %d pins and %d input ports of the synthesized netlist; %d listed pins of layout cells left to the timer; %d of the file's %d entries not in this layout." \
  $applied $ports $layout_cells [expr {[dict size $activity] - [dict size $used]}] [dict size $activity]]
say ""
set rows {}
foreach group {Total Clock Sequential Combinational Macro} {
  lassign [dict get $power $group] internal switching leakage total
  lappend rows [list [string tolower $group] [format %.3f $internal] [format %.3f $switching] [format %.4f $leakage] [format %.3f $total]]
}
table {group internal switching leakage total} $rows

set rows {}
set sum_clock 0.0
foreach owner $row_order {
  set values [dict get $clock_rows $owner]
  set total 0.0
  foreach part $parts {
    set total [expr {$total + [dict get $values $part]}]
  }
  set sum_clock [expr {$sum_clock + $total}]
  lappend rows [list $owner [dict get $values cells] {*}[lmap part $parts {format %.3f [dict get $values $part]}] [format %.3f $total] \
    [show_length [dict get $values trunk_wire]] [show_length [dict get $values leaf_wire]]]
}
say "Clock network by ungated branch: each gate's own cell, its trunk (root, heads, stages, drives, taps), the trim's"
say "delay cells, the builder's leaves and levels (clkbuf_*) and other cells (host_clk's gate buffers, repair buffers),"
say "in mW; trunk wire from the port or gate to the taps' inputs and leaf wire below the taps, in um of global route."
table [concat {branch cells} $parts {total "trunk wire" "leaf wire"}] $rows
say [format "Branches add up to %.3f mW against the report's clock group of %.3f mW." $sum_clock $power_clock]
say ""

# Data wires of the FFT
# Switching power of the wire capacitance alone, at the activity of each net's driver, on every net
# that a cell of u_fft drives, clock nets left out.
set voltage {}
set file [open $kit/sky130_fd_sc_hd__tt_025C_1v80.lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
    break
  }
}
close $file
if {$voltage eq {}} {
  utl::error FLW 723 "No nom_voltage in the typical Liberty."
}
set fft [dict create]
set scene_tt [sta::find_scene tt]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $network_nets [$net getName]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match u_fft.* [plain [[$driver getInst] getName]]]} {
    continue
  }
  set inst [$driver getInst]
  set unit [unit_of $inst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set density [lindex [get_property $pin activity] 0]
  set capacitance [sta::Net_wire_capacitance [get_nets [$net getName]] $scene_tt max]
  set watts [expr {0.5 * $capacitance * $voltage * $voltage * $density}]
  if {![dict exists $fft $unit]} {
    dict set fft $unit {0 0.0 0.0 0.0}
  }
  lassign [dict get $fft $unit] count total_capacitance total_watts total_length
  dict set fft $unit [list [incr count] [expr {$total_capacitance + $capacitance}] [expr {$total_watts + $watts}] \
    [expr {$total_length + [net_length $net]}]]
}
if {![dict size $fft]} {
  utl::error FLW 724 "No net driven inside u_fft."
}
set rows {}
set totals {0 0.0 0.0 0.0}
foreach unit [lsort [dict keys $fft]] {
  lassign [dict get $fft $unit] count capacitance watts wire
  set totals [lmap total $totals value [dict get $fft $unit] {expr {$total + $value}}]
  lappend rows [list $unit $count [format %.1f [expr {1e12 * $capacitance}]] [format %.3f [expr {1e3 * $watts}]] [show_length $wire]]
}
lassign $totals count capacitance watts wire
lappend rows [list total $count [format %.1f [expr {1e12 * $capacitance}]] [format %.3f [expr {1e3 * $watts}]] [show_length $wire]]
say "FFT data power by its wire (nets driven by cells of u_fft, by the driver's group; capacitance in pF):"
table {group nets "wire capacitance" "wire switching mW" "route um"} $rows
set fft_wire_mw [expr {1e3 * $watts}]
dict set summary fft_wire_power_mw [format %.3f $fft_wire_mw]
dict set summary fft_wire_um [expr {$routed ? [format %.0f $wire] : "n/a"}]

# Scaled to sign-off
# Release 3.0's sign-off figures are scaled by the ratio of this estimate on 3.0's own database. On
# that database the reference is given as self.
set signoff_power [need_number COMPARE_SIGNOFF_POWER_MW]
set signoff_clock [need_number COMPARE_SIGNOFF_CLOCK_MW]
set reference_power [need COMPARE_REFERENCE_POWER_MW]
set reference_clock [need COMPARE_REFERENCE_CLOCK_MW]
if {$reference_power eq "self"} {
  set reference_power $power_total
}
if {$reference_clock eq "self"} {
  set reference_clock $power_clock
}
foreach name {COMPARE_REFERENCE_POWER_MW COMPARE_REFERENCE_CLOCK_MW} value [list $reference_power $reference_clock] {
  if {![string is double -strict $value] || $value <= 0} {
    utl::error FLW 725 "$name is $value, neither self nor a positive number."
  }
}
set scaled_power [expr {$power_total * $signoff_power / $reference_power}]
set scaled_clock [expr {$power_clock * $signoff_clock / $reference_clock}]
table {"" estimate "3.0 estimate" "3.0 sign-off" scaled} [list \
  [list total [format %.3f $power_total] [format %.3f $reference_power] [format %.2f $signoff_power] [format %.2f $scaled_power]] \
  [list clock [format %.3f $power_clock] [format %.3f $reference_clock] [format %.2f $signoff_clock] [format %.2f $scaled_clock]]]
foreach key {power_est_mw power_scaled_mw clock_est_mw clock_scaled_mw} value [list $power_total $scaled_power $power_clock $scaled_clock] {
  dict set summary $key [format %.3f $value]
}

# Global routing
say "4. Wire length and overflow at global routing"
say ""
if {$routed} {
  set log_file [need_file COMPARE_GRT_LOG]
  set log_length {}
  set overflow {}
  set file [open $log_file]
  while {[gets $file line] >= 0} {
    regexp {GRT-0018\] Total wirelength: ([0-9.]+) um} $line -> log_length
    # Last column of the congestion report's total row
    regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s+[0-9]+ /\s+([0-9]+)\s*$} $line -> overflow
  }
  close $file
  if {$log_length eq {} || $overflow eq {}} {
    utl::error FLW 726 "$log_file: no total wirelength or no final congestion report."
  }
  set guide_length [tcl::mathop::+ {*}[dict values $length]]
  set reference_length [need COMPARE_REFERENCE_WIRE_UM]
  set reference_overflow [need COMPARE_REFERENCE_OVERFLOW]
  if {$reference_length eq "self"} {
    set reference_length $guide_length
  }
  if {$reference_overflow eq "self"} {
    set reference_overflow $overflow
  }
  foreach name {COMPARE_REFERENCE_WIRE_UM COMPARE_REFERENCE_OVERFLOW} value [list $reference_length $reference_overflow] {
    if {![string is double -strict $value]} {
      utl::error FLW 727 "$name is $value, neither self nor a number."
    }
  }
  table {"" "this layout" "3.0" change} [list \
    [list "wire length from the database's guides, um" [format %.0f $guide_length] [format %.0f $reference_length] \
      [format "%+.1f %%" [expr {100.0 * ($guide_length / $reference_length - 1)}]]] \
    [list "router's total in the log (GRT-0018), um" [format %.0f $log_length] "" ""] \
    [list "overflow, tracks over capacity (log)" $overflow [format %.0f $reference_overflow] [format %+d [expr {$overflow - round($reference_overflow)}]]]]
  say "[dict size $length] nets routed; [llength $unrouted] signal nets of two or more pins without a route[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 9] {, }]" : "."}]"
  dict set summary wire_grt_um [format %.0f $guide_length]
  dict set summary wire_grt_log_um [format %.0f $log_length]
  dict set summary overflow $overflow
} else {
  set guided 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getGuides]]} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  say "Not measured: the wires are estimated from the placement. The database holds guides for $guided nets, and"
  say "$unguided signal nets of two or more pins have none, so they are not used."
  dict set summary wire_grt_um n/a
  dict set summary wire_grt_log_um n/a
  dict set summary overflow n/a
}
say ""

# Density by region
# Standard-cell area by the cell's centre, over the region's area less each macro with its halo.
# Taps, fill and endcaps are left out, and spares, diodes and the tree's cells count.
set halo [need_number COMPARE_MACRO_HALO_UM]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}] [$inst getName]]
  }
}
if {![llength $macro_boxes]} {
  utl::error FLW 728 "No macros in $database."
}

# Area of a union of boxes, less what a second union covers, by cutting both into a grid at every edge
proc free_area {boxes cover} {
  set xs {}
  set ys {}
  foreach box [concat $boxes $cover] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      if {[inside $x $y $boxes] && ![inside $x $y $cover]} {
        set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
      }
    }
  }
  return $area
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {tap|fill|decap|endcap} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  lappend cells [concat [centre $inst] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
}

proc density_rows {regions} {
  set rows {}
  set worst {"" -1}
  dict for {name boxes} $regions {
    set cell_area 0.0
    foreach cell $::cells {
      lassign $cell x y area
      if {[inside $x $y $boxes]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set free [free_area $boxes [lmap box $::macro_boxes {lrange $box 0 3}]]
    if {$free <= 0} {
      lappend rows [list $name [llength $boxes] [format %.0f $cell_area] 0 "no free area"]
      continue
    }
    set density [expr {$cell_area / $free}]
    if {$density > [lindex $worst 1]} {
      set worst [list $name $density]
    }
    lappend rows [list $name [llength $boxes] [format %.0f $cell_area] [format %.0f $free] [format "%.1f %%" [expr {100 * $density}]]]
  }
  return [list $rows $worst]
}

# Bands that the macro rows leave
# Macros whose boxes with halo overlap in y form a row. Below the lowest row lies the south band,
# between two rows a channel, and above the highest row, as far as that row reaches east and west,
# the north gap. Beside each row's ends, from its bottom to the next row's bottom or the core's top,
# lie the end areas, and between the macros of a row its own channels.
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set rows_of_macros {}
foreach box [lsort -real -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set last [lindex $rows_of_macros end]
  if {[llength $last] && $y0 < [lindex $last 3]} {
    lassign $last row_x0 row_y0 row_x1 row_y1 row_boxes
    lset rows_of_macros end [list [expr {min($row_x0, $x0)}] $row_y0 [expr {max($row_x1, $x1)}] [expr {max($row_y1, $y1)}] \
      [concat $row_boxes [list $box]]]
  } else {
    lappend rows_of_macros [list $x0 $y0 $x1 $y1 [list $box]]
  }
}
set bands [dict create]
dict set bands "south band" [list [list $core_x0 $core_y0 $core_x1 [lindex $rows_of_macros 0 1]]]
set row_count [llength $rows_of_macros]
for {set index 0} {$index < $row_count} {incr index} {
  lassign [lindex $rows_of_macros $index] x0 y0 x1 y1
  set name "row [expr {$index + 1}]"
  set top [expr {$index + 1 < $row_count ? [lindex $rows_of_macros $index+1 1] : $core_y1}]
  dict set bands "$name channels" [list [list $x0 $y0 $x1 $y1]]
  if {$x0 > $core_x0} {
    dict set bands "$name west end" [list [list $core_x0 $y0 $x0 $top]]
  }
  if {$x1 < $core_x1} {
    dict set bands "$name east end" [list [list $x1 $y0 $core_x1 $top]]
  }
  if {$index + 1 < $row_count} {
    dict set bands "channel above $name" [list [list $x0 $y1 $x1 $top]]
  } else {
    dict set bands "north gap" [list [list $x0 $y1 $x1 $core_y1]]
  }
}

say "5. Density by region"
say ""
say "Standard-cell area (taps, fill and endcaps left out, spares included) by the cell's centre, over the"
say "region's area less every macro with a $halo um halo; areas in um2."
say ""
set regions [dict create]
if {[info exists ::env(COMPARE_REGIONS)] && $::env(COMPARE_REGIONS) ne ""} {
  set regions_file [need_file COMPARE_REGIONS]
  set file [open $regions_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 6 || [lindex $line 0] ne "region" || ![string is double -strict [lindex $line 2]]
        || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]
        || ![string is double -strict [lindex $line 5]]} {
      utl::error FLW 729 "$regions_file:$number: not 'region NAME X0 Y0 X1 Y1'."
    }
    dict lappend regions [lindex $line 1] [lrange $line 2 5]
  }
  close $file
  if {![dict size $regions]} {
    utl::error FLW 730 "$regions_file names no region."
  }
  lassign [density_rows $regions] rows worst_region
  say "Regions of $regions_file:"
  table {region boxes "cell area" "free area" density} $rows
  dict set summary worst_region [lindex $worst_region 0]
  dict set summary worst_region_density [format %.4f [lindex $worst_region 1]]
} else {
  say "No regions file given."
  say ""
}
lassign [density_rows $bands] rows worst_band
say "Bands left by the [llength $rows_of_macros] macro rows:"
table {band boxes "cell area" "free area" density} $rows
set band_lines {}
dict for {name boxes} $bands {
  foreach box $boxes {
    lappend band_lines [format "%s: (%.2f, %.2f) to (%.2f, %.2f)" $name {*}$box]
  }
}
say "Band boxes: [join $band_lines {; }]."
say ""
dict set summary worst_band [lindex $worst_band 0]
dict set summary worst_band_density [format %.4f [lindex $worst_band 1]]
if {![dict exists $summary worst_region]} {
  dict set summary worst_region [lindex $worst_band 0]
  dict set summary worst_region_density [format %.4f [lindex $worst_band 1]]
}

# Cones of logic
# From a set of nets, forwards to the loads or backwards to the drivers, through logic and at most
# limit registers, which are entered at their data pins and left at Q. Scan, clock, set and reset
# pins are not followed, and macros and ports end the search. Each net gets the fewest registers
# passed to reach it.
set control_pins {CLK SCD SCE RESET_B SET_B GATE}

proc cone {start forward limit} {
  set levels [dict create]
  set queue {}
  foreach item $start {
    lappend queue [list $item 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    if {[dict exists $levels [$net getName]] && [dict get $levels [$net getName]] <= $level} {
      continue
    }
    dict set levels [$net getName] $level
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set register [dict exists $::register_names [$inst getName]]
      if {$forward} {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::control_pins} {
          continue
        }
        if {$register && $level >= $limit} {
          continue
        }
        set next [expr {$register ? $level + 1 : $level}]
        foreach pin [signal_pins $inst OUTPUT] {
          if {[$pin getNet] ne "NULL"} {
            lappend queue [list [$pin getNet] $next]
          }
        }
      } else {
        if {![$iterm isOutputSignal] || ($register && $level >= $limit)} {
          continue
        }
        set next [expr {$register ? $level + 1 : $level}]
        foreach pin [signal_pins $inst INPUT] {
          if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ni $::control_pins} {
            lappend queue [list [$pin getNet] $next]
          }
        }
      }
    }
  }
  return $levels
}

# Nets on the shortest ways from a set of nets to a set of input pins, with the registers passed
# before each net
proc between {from ends limit} {
  set ahead [cone $from 1 $limit]
  set behind [cone [lsort -unique [lmap iterm $ends {$iterm getNet}]] 0 $limit]
  set shortest {}
  dict for {name level} $ahead {
    if {[dict exists $behind $name]} {
      set sum [expr {$level + [dict get $behind $name]}]
      set shortest [expr {$shortest eq {} ? $sum : min($shortest, $sum)}]
    }
  }
  if {$shortest eq {}} {
    return {}
  }
  set nets [dict create]
  dict for {name level} $ahead {
    if {[dict exists $behind $name] && $level + [dict get $behind $name] == $shortest} {
      dict set nets $name $level
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Pins at which the ways through a set of nets enter the next cell, by the net's level. Paths
# through these pins are on the ways; paths through the nets' drivers may leave them at once.
proc way_pins {nets ends} {
  set end_set [dict create]
  foreach iterm $ends {
    dict set end_set $iterm 1
  }
  set pins [dict create]
  dict for {name level} $nets {
    foreach iterm [[$::block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $end_set $iterm]} {
        dict lappend pins $level [sta_pin $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in $::control_pins} {
        continue
      }
      set next [expr {[dict exists $::register_names [$inst getName]] ? $level + 1 : $level}]
      foreach output [signal_pins $inst OUTPUT] {
        set net [$output getNet]
        if {$net ne "NULL" && [dict exists $nets [$net getName]] && [dict get $nets [$net getName]] == $next} {
          dict lappend pins $level [sta_pin $iterm]
          break
        }
      }
    }
  }
  return $pins
}

proc macro_pins {macro pattern} {
  set pins {}
  foreach iterm [[$::block findInst $macro] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    utl::error FLW 731 "No net on $macro pins $pattern."
  }
  return $pins
}

proc data_inputs {pattern} {
  set pins {}
  foreach inst $::registers {
    if {[string match $pattern [plain [$inst getName]]]} {
      foreach pin [signal_pins $inst INPUT] {
        if {[[$pin getMTerm] getName] ni $::control_pins && [$pin getNet] ne "NULL"} {
          lappend pins $pin
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 734 "No register $pattern."
  }
  return $pins
}

# Worst setup slack at ss of the paths through any of the pins
proc worst_slack {pins} {
  if {![llength $pins]} {
    utl::error FLW 740 "No pins to time."
  }
  set worst {}
  foreach end [find_timing_paths -through $pins -path_delay max -scene ss -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
  }
  return [expr {$worst eq {} ? "unconstrained" : [format %.3f $worst]}]
}

proc wire_row {label names pins} {
  set total 0.0
  set longest {"" -1}
  foreach name $names {
    set value [net_length [$::block findNet $name]]
    set total [expr {$total + $value}]
    if {$value > [lindex $longest 1]} {
      set longest [list $name $value]
    }
  }
  set longest_name [expr {$::routed ? [plain [lindex $longest 0]] : "n/a"}]
  return [list $label [llength $names] [show_length $total] $longest_name [show_length [lindex $longest 1]] \
    [expr {[llength $pins] ? [worst_slack $pins] : "clock"}]]
}

# Rows of a set of nets: one for each level, or one for all, and the whole
proc way_rows {label nets ends {split 0}} {
  set pins [way_pins $nets $ends]
  set rows {}
  set last [tcl::mathfunc::max {*}[dict values $nets]]
  if {$split} {
    for {set level 0} {$level <= $last} {incr level} {
      set part [expr {$level == 0 ? "read" : ($level == $last ? "write" : "stage $level")}]
      set names [lmap {name value} $nets {expr {$value == $level ? $name : [continue]}}]
      lappend rows [wire_row "$label, $part" $names [expr {[dict exists $pins $level] ? [dict get $pins $level] : {}}]]
    }
  }
  lappend rows [wire_row [expr {$split ? "$label, whole" : $label}] [dict keys $nets] [concat {*}[dict values $pins]]]
  return $rows
}

say "6. Long wires and loops"
say ""
say "Global-route length in um; slack is the worst setup slack at ss of the paths that take these wires, in ns."
say "A loop is split by the registers it passes: read (macro to the first registers), each stage between registers,"
say "and write (last registers to the macro)."
say ""
set rows {}
set loops [list "read-add-write" u_accum.u_ram.u_macro]
foreach depth {1024 512 256 128} {
  lappend loops "delay $depth loop" u_fft.u_delay$depth.u_macro
}
foreach {loop macro} $loops {
  if {[$block findInst $macro] eq "NULL"} {
    utl::error FLW 732 "No macro $macro."
  }
  set ends [macro_pins $macro din0*]
  set nets [between [lmap iterm [macro_pins $macro dout1*] {$iterm getNet}] $ends 4]
  if {![dict size $nets]} {
    utl::error FLW 733 "No way from $macro dout1 back to din0 within four registers."
  }
  lappend rows {*}[way_rows $loop $nets $ends 1]
}

# Peak detector reads
set reads [lmap iterm [data_inputs u_accum.read_data*] {
  [[$iterm getInst] findITerm Q] getNet
}]
set ends [data_inputs u_peak.*]
set nets [between [lsort -unique $reads] $ends 0]
if {![dict size $nets]} {
  utl::error FLW 735 "No way from u_accum.read_data to the peak detector's registers."
}
lappend rows {*}[way_rows "u_accum.read_data to u_peak" $nets $ends]

# Sample bus
set sample_nets [lmap bterm [$block getBTerms] {
  expr {[string match {smp_data*} [$bterm getName]] ? [$bterm getNet] : [continue]}
}]
set ends [data_inputs u_capture.*]
set nets [between $sample_nets $ends 0]
if {![dict size $nets]} {
  utl::error FLW 736 "No way from smp_data to the capture registers."
}
lappend rows {*}[way_rows "smp_data to u_capture" $nets $ends]

# Ports of the longest delay
# The macro's own pins are timed; its clock pins are not.
foreach {label pattern} {din0 din0* dout1 dout1* addr0 addr0* addr1 addr1* controls {[cw][sem]*} clocks clk*} {
  set pins [macro_pins u_fft.u_delay1024.u_macro $pattern]
  set names [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  lappend rows [wire_row "u_delay1024 $label" $names [expr {$label eq "clocks" ? {} : [lmap iterm $pins {sta_pin $iterm}]}]]
}
table {"wires" nets "route um" "longest net" "its um" slack} $rows

# Spare reach
# As in the spare check, each logic cell's centre must lie within reach of some cluster's centre,
# the middle of the box round the centres of the cluster's cells.
set reach [need_number COMPARE_SPARE_REACH_UM]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName]  -> index]} {
    dict lappend clusters $index [centre $inst]
  }
}
if {![dict size $clusters]} {
  utl::error FLW 737 "No spare cells in $database."
}
set hubs {}
dict for {index points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend hubs [list $index [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set worst {-1 "" "" 0 0}
set far {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {tap|fill|decap|diode} [$master getName]] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  incr logic
  lassign [centre $inst] x y
  set best 1e12
  set nearest ""
  foreach hub $hubs {
    lassign $hub index hub_x hub_y
    set distance [expr {hypot($x - $hub_x, $y - $hub_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  if {$best > [lindex $worst 0]} {
    set worst [list $best [plain [$inst getName]] $nearest $x $y]
  }
  if {$best > $reach} {
    lappend far [list $best [plain [$inst getName]] $x $y]
  }
}
say "7. Spares' reach"
say ""
lassign $worst distance name nearest x y
say [format "%d logic cells, %d spare clusters; worst %.1f um from %s at (%.1f, %.1f) to cluster %s; %d cells farther than %.0f um." \
  $logic [dict size $clusters] $distance $name $x $y $nearest [llength $far] $reach]
if {[llength $far]} {
  set rows {}
  foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
    lassign $entry distance name x y
    lappend rows [list $name [format "(%.1f, %.1f)" $x $y] [format %.1f $distance]]
  }
  say ""
  table {"out of reach" location um} $rows
}
dict set summary spares_worst_um [format %.1f [lindex $worst 0]]
dict set summary spares_out [llength $far]
close $report

# Summary
set file [open $out_dir/$candidate.summary.txt w]
dict for {key value} $summary {
  puts $file "$key = $value"
}
close $file

# Picture inputs
# The layout as DEF, and the marks drawn over it: the regions (or the bands without a regions
# file) and each register's centre with its group.
write_def $out_dir/$candidate.def
set file [open $out_dir/$candidate.marks.txt w]
dict for {name boxes} [expr {[dict size $regions] ? $regions : $bands}] {
  foreach box $boxes {
    puts $file [join [list region $name {*}[lmap value $box {format %.2f $value}]] \t]
  }
}
set groups [lsort [dict keys $members]]
foreach unit $groups {
  puts $file [join [list group $unit [llength [dict get $members $unit]]] \t]
}
foreach unit $groups {
  foreach inst [dict get $members $unit] {
    lassign [centre $inst] x y
    puts $file [join [list register [lsearch $groups $unit] [format %.1f $x] [format %.1f $y]] \t]
  }
}
close $file
utl::info FLW 738 "Report $out_dir/$candidate.report.txt, summary $out_dir/$candidate.summary.txt."
