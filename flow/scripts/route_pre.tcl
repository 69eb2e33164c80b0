# ============================================================================
# route_pre.tcl    Routing layers for signals and clock
# ============================================================================

# Clock branches above the leaves route on M5 to M7 only. Leaf nets reach
# their flops on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
