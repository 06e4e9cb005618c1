set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The vertical layers are short of room between the north and south pins. Metal2 keeps half its tracks for
# pin access, since 0.65 left over 13,000 tracks of overflow on Metal2 and Metal4 and 0.5 left 3,800.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
