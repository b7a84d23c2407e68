# ============================================================================
# route_held.tcl  Global and detailed route of the unheld nets
# ============================================================================

read_db $::env(ECO_HELD_ODB)

# Every net but the touched ones is special here, so both routers see only
# those. They stay below M7, which then keeps every shape of the start.
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top
set_routing_layers -clock  M4-$top
set_global_routing_layer_adjustment M2-$top 0.25

# Markers that a few iterations leave are held wires over a pin, which the
# caller releases before the next attempt, so more iterations gain nothing.
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

write_db $::env(ECO_ROUTED_ODB)
