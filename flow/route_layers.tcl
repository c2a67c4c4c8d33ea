# The global router copies a macro's blockage onto the top layer of its
# range when the macro blocks the layer below, so with M7 on top it took M7
# away over every tile (run top-route-8). The top therefore routes globally
# up to M8 with no room on it, and routes in detail up to M7.
proc set_route_layers {} {
  set signal $::env(SIGNAL_LAYERS)
  set clock $::env(CLOCK_LAYERS)
  if {$::env(GUIDE_LAYER) ne ""} {
    set signal [lindex [split $signal -] 0]-$::env(GUIDE_LAYER)
    set clock [lindex [split $clock -] 0]-$::env(GUIDE_LAYER)
  }
  set_routing_layers -signal $signal -clock $clock
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  if {$::env(GUIDE_LAYER) ne ""} {
    set_global_routing_layer_adjustment $::env(GUIDE_LAYER) 1.0
  }
}
