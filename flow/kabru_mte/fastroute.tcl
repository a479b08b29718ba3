# Global routing keeps a quarter of each layer in reserve, as the platform does, on M2 and M3,
# where the cells' pins and rails are. Over the metadata and line-buffer macros only M5 to M7
# are free, and with a quarter held back there the buses between the macro channels left an
# overflow of 50 to 180 that 30 extra iterations did not clear. With 15% the closure RTL left 300
# (M6 175, M4 77) over the east pair channel. A route that ignores wire resistance ran the same
# way, and one allowed 60 iterations still had 979 after 20, so the layers were short of
# capacity: M4 to M7 keep 10%, which cleared it in 22 extra iterations (top-route-6).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
