# Global routing capacity

# Metal2 carries most pin access, so its capacity is cut most. These values,
# with the routing tracks on the cell grid, keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
