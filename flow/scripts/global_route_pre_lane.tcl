# ==========================================================================
# global_route_pre_lane.tcl   Lane layer capacity for global routing
# ==========================================================================

# Capacity left out of each layer, against the stock 0.25 on all four.
# M2 carries the pin escapes of every row (M1 pins, 7 tracks a row less the
# rail), so global routing leaves two thirds of it to the detailed router.
# M3 takes the vias down to M2, and M4 and M5 are long and free. At 0.50
# and 0.30 the first route used 47% of M2 and 22% of M4, and left 1,390 of
# its 2,306 markers on M2 and 555 on M3 (lane routing record 01).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
