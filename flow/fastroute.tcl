# Routing layers and the placer's view of routing resources

# signals and clocks on Metal2 to Metal5 (Metal1 for pin access only)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The placer reads these too, so they stay mild here. Global routing
# sets its own per layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
