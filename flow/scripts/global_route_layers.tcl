# ============================================================================
# global_route_layers.tcl
# Signal layers and capacity adjustments for global routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access, so it gets the largest reserve. A
# level whose logic is sparse gives its own, smaller reserves in
# ROUTING_LAYER_RESERVES (layer and share, in pairs).
set reserves [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(ROUTING_LAYER_RESERVES)]} {
  set reserves $::env(ROUTING_LAYER_RESERVES)
}
foreach {layers share} $reserves {
  set_global_routing_layer_adjustment $layers $share
}
