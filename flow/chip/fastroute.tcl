set_routing_layers -signal Metal2-TopMetal2

# Metal2 and Metal3 carry the pin access, so keep them the least crowded
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
