# signals on M2 to M7 and clocks on M4 to M7, with the platform's 25% margin on each layer but M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M6 is the only layer east and west over an SRAM, where it carries long straight runs with few
# vias, so it keeps 20%: the outer macro of each pair sends its nets over the inner one there
set_global_routing_layer_adjustment M6 0.20
