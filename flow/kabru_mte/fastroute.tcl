# Global routing keeps a quarter of each layer in reserve, as the platform does, on M2 and M3,
# where the cells' pins and rails are. Over the metadata and line-buffer macros only M5 to M7
# are free, and with a quarter held back there the buses between the macro channels left an
# overflow of 50 to 180 that 30 extra iterations did not clear, so M4 to M7 keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
