source [file join [file dirname [info script]] .. revc route_layers.tcl]

# At 8.00 ns the output formatter is placed under IW1 beside the east pins, and the inverse
# engine spreads into the middle band, so its wires cross the corridor at IW1's south-west
# corner. There Metal3 ran one track over on six edges, with Metal3 freed Metal2 and Metal4
# ran over on five, and with the SRAM input buffers of the 35% slew margin Metal5 on one,
# each edge with tracks free under the adjustment. The adjustments go down as Metal2's did
# for Rev C, since detailed routing takes seconds.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
