# Padding ahead of each legalization

# A tie cell that abuts some cells breaks the kit's npc.2 spacing rule, so each one keeps a site
# free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
