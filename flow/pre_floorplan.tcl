# Ahead of the floorplan's timing repair

# The flow applies the don't-use list only from global placement on, but the floorplan step
# already repairs timing, so the approved subset is set here too
set_dont_use $::env(DONT_USE_CELLS)

# SRAM address drivers kept as instantiated
source [file join [file dirname [info script]] sram_drivers.tcl]

# Clock gates keep the size that synthesis gave them
# The gates that synthesis inferred drive their flops directly until the clock tree buffers them, so
# the early repairs would size them up for that load.
set_dont_touch [get_cells -quiet -filter "ref_name =~ *sdlclkp*"]
