# Global routing capacity by layer
# Metal2 carries most pin access and Metal3 the rest, so their capacity is cut
# hardest. This spreads the wires ahead of detailed routing, which then needs
# far fewer passes. The placer ran with the platform's lighter setting.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
