# Routing resources for the global router

source [file join [file dirname [info script]] cell_padding.tcl]

# Signals on met1 to met4, clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity kept back from the global router
# met1 carries the cell pins and rails, so the router sees less of it there. The upper layers are
# left nearly whole, since detailed routing finds room on them easily.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
