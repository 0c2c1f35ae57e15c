# ==========================================================================
# global_route_pre_top.tcl   Top layer capacity for global routing
# ==========================================================================

# The strip's rows crowd M2 and M3 with pin escapes as in the lane, while
# M4 to M7 carry the long routes between the strip and the lanes and pass
# over them
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
