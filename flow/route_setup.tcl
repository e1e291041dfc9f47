# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# These replace the floorplan's where a level needs more room on a layer.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
