# Global routing resources

# Leave some room on Metal2 for pin access
# Horizontal routes to the pads cross the pad cells and the macro column, where only a few tracks are free, so
# Metal3 to Metal5 are planned at nearly full use: larger reductions there left gcells with no capacity at all.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
