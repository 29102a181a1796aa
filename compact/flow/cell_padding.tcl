# Padding ahead of each legalization

# A tie cell that abuts some cells breaks the kit's npc.2 spacing rule, so each one keeps a site
# free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1


# Steering fences, if the spare cells left any
source [file join [file dirname [info script]] release_fences.tcl]
