# Scan flops in place of every flop

# The twin keeps every pin of the flop and adds SCD and SCE. Both stay open here: the stitch after
# global placement wires them by location, so the placer sees the functional netlist alone.

set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 910 "No flops found to swap."
}

set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin_name [regsub {__(e?)df} [$master getName] {__s\1df}]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin $twin_name for $name."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$twin findMTerm $pin] eq "NULL"} {
      utl::error FLW 912 "$twin_name has no pin $pin for $name."
    }
    lappend connections $pin $net
  }

  # A flop in a placement fence keeps its place there
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  dict incr swapped $twin_name
}

dict for {twin count} $swapped {
  utl::info FLW 913 "$count x $twin"
}
utl::info FLW 914 "[llength $flops] flops swapped for scan flops."

# Supplies of the new cells
global_connect

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Every gate must open in scan
# shift, so each test enable joins test_mode here, as the search gates' already do.
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  utl::error FLW 915 "test_mode has no net."
}
set joined 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $test_mode} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $test_enable disconnect
    $test_enable connect $test_mode
    $inst setDoNotTouch $kept
    incr joined
  }
}
utl::info FLW 916 "$joined clock gate test enables joined to test_mode."
