# Global-route layer adjustments, read before global routing
# The kit sets 0.25 on every layer at the floorplan. Detailed routing of the first pass spent
# most of its time on the lower layers, where the cells' pins crowd M2 and M3, while global
# routing used 31% of the capacity. Taking more of M2 and M3 away sends the longer wires up
# and leaves the router room for pin access; the upper layers keep most of their capacity.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
