# Routing resource per layer
# Every route between the band and the outer strips crosses a macro row through the gaps
# beside the macros, where no cell stands. With 0.45 and 0.35 on met1 and met2 the router
# saw too few tracks there and overflowed 5,706 times in run 11. At 0.3, 0.2 and 0.05 a
# trial on the same database left 780 after three iterations, where the old values left 3,105.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

source $::env(LTEM_FLOW)/tie_padding.tcl
