source [file join [file dirname [info script]] .. route_layers.tcl]

# Wires from the channels turn south beside each column's inner edge to the logic under the
# column, and on Rev C's shorter regions that corridor overflowed by one to four tracks
# beside FD0 and FD1 and beside IW1, where only Metal2 and Metal4 run north and south.
# Region adjustments only take capacity away, so Metal2 is freed over the whole core: Rev A
# held back two thirds of it to shorten detailed routing, which now takes seconds.
set_global_routing_layer_adjustment Metal2 0.3
