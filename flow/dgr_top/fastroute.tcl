# Over the SRAM columns M6 is the only east-west layer and M5 and M7 the
# only north-south ones. The stock quarter held back for pin access
# overflowed there by a track on eleven edges with tracks free, and 0.15
# still on four. These layers carry no cell pins, so nothing is held back.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
