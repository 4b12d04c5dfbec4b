set_routing_layers -signal Metal2-Metal5

# keep Metal2 free for pin access, which the context SRAMs crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
