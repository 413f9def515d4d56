# Global routing layers and capacity at the top
# The strip above the corner turn's SRAMs is short and carries most of the
# east-west traffic, so Metal3 keeps more of its tracks than in a partition.
# Metal2 still carries most pin access and stays derated most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
