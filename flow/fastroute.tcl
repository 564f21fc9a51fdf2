# ============================================================================
# fastroute.tcl  Global-route layers and capacity adjustments
# ============================================================================

# Crowding Metal2 slows the detailed router most, so it keeps a third of
# its tracks for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
