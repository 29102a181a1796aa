# Endpoints of the functional mode under a slack bound at the slow corner
# The database is read with the slow Liberty and the SRAMs' run-time views, and the functional
# constraints with the test pins held as sign-off holds them. Before the tree the clocks are ideal and
# the wires are estimated from the placement; ENDPOINT_TREE and ENDPOINT_GLOBAL_ROUTES take the built
# tree and the global routes. ENDPOINT_PATHS gets the worst path to each endpoint under the bound, for the
# grouping script.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 860 "$name is not set."
  }
  return $::env($name)
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count [need ENDPOINT_THREADS]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty [need ENDPOINT_SRAM_DIR]/${macro}_TT_1p8V_25C.lib
}
read_db [need ENDPOINT_DB]
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  unset ::env(FLOW_SCAN_FREE)
}

# Once the tree stands, the clocks are propagated and the port budgets follow it
if {[info exists ::env(ENDPOINT_TREE)] && $::env(ENDPOINT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc [need ENDPOINT_SDC]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(ENDPOINT_GLOBAL_ROUTES)] && $::env(ENDPOINT_GLOBAL_ROUTES)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set bound [need ENDPOINT_BOUND]

# One full path per endpoint, worst first
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
    -fields {fanout capacitance} -digits 3 > [need ENDPOINT_PATHS]
report_tns
report_wns
