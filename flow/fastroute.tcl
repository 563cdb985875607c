# Global routing resources

# Leave room on the lower layers for the detailed router
# Metal2 carries most pin access and Metal3 the short hops, so the global router plans them at less than full use.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
