source [file join [file dirname [info script]] .. global_route.tcl]

# the spine holds its cells at half density and mostly carries wires through, so M2 and M4 keep less in reserve
# than in the partitions. With the partitions' reserve about 20 edges at the M5 straps along the bus edges stayed
# a track over, all of which the router then closed.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M4 0.1
