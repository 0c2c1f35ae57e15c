# ==========================================================================
# global_route_pre_lane.tcl   Lane layer capacity for global routing
# ==========================================================================

# Capacity left out of each layer, against the stock 0.25 on all four.
# M2 carries the pin escapes of every row (M1 pins, 7 tracks a row less the
# rail), so global routing leaves half of it to the detailed router. M3
# takes the vias down to M2, and M4 and M5 are long and free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
