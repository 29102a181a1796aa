# Timing repair behind the clock tree

# Port budgets count from the mean clock arrival at the port registers once the tree stands, so the
# constraints are read again with the tree marked as built. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# scan_en
# The functional constraints leave scan_en free here so that shift paths get repair, which also
# times scan_en itself against core_clk. Sign-off holds it constant in both modes (0 in functional
# mode, 1 in shift), so no path starts there, and the flow drops those paths too.
set_false_path -from [get_ports scan_en]

# scan_en tree
# Setup repair would take buffers out of the tree that the scan stitch built for scan_en, which
# feeds every scan flop. Its buffers and nets are kept as built.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 942 "$kept scan_en buffers kept from repair."

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legal places for the new cells
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] clock_report.tcl]
