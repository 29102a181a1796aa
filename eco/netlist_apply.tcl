# Netlist patch on the start database, for its proof

read_db $::env(ABORT_START_DB)
source $::env(ABORT_PATCH_TCL)

# Supplies of the new cells
global_connect

# Scan data of the new registers
# The layout's ECO stitches them into chains. Here each one shifts its own output, so that no pin is
# left open, which the equivalence checker refuses even with scan_en held low.
set block [ord::get_db_block]
foreach name $::eco_abort_new_flops {
  set inst [$block findInst $name]
  set scan_data [$inst findITerm SCD]
  if {[$scan_data getNet] eq "NULL"} {
    $scan_data connect [[$inst findITerm Q] getNet]
  }
}

write_verilog $::env(ABORT_PATCHED_NETLIST)
if {[info exists ::env(ABORT_PATCHED_DEF)]} {
  write_def $::env(ABORT_PATCHED_DEF)
}
