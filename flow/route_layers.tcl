set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY ADJUSTMENTS
# The platform cuts every layer by a quarter, which left the band short of
# horizontal tracks (5,103 over at the first global route). M2 and M3 keep a
# reserve for pin access, M3 a smaller one because the channel mouths overflowed
# vertically by a track. M4 and M6 carry the lane buses and no cell pins, so
# the router may fill them to the last track. M5 and M7 keep a tenth for the
# power straps' vias.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
