# Routing resource per layer
# The lower layers carry the cells' pins and the SRAM pin escapes, so they get the larger
# reduction; a flat 0.2 left met1 and met2 crowded at the macro channels
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(LTEM_FLOW)/tie_padding.tcl
