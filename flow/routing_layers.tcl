# ============================================================================
# routing_layers.tcl  Routing layers and global routing capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SoC's third of M7 is taken out by the track blockages, which global
# routing counts (M7 capacity 655k before them, 420k after), so M7 gets only
# the usual quarter on top, like the layers below it.
set_global_routing_layer_adjustment M2-M7 0.25
