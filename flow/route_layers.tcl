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

# The detailed router takes its layers from the same setting, but it still
# stepped onto the guide layer, the M8 supply mesh (run release-4: 29 nets on
# M8 by the south band). An obstruction over the die on that layer holds it
# off for the detailed route only, and is removed before the database is
# written.
proc set_detailed_route_layers {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  if {$::env(GUIDE_LAYER) ne ""} {
    set block [ord::get_db_block]
    set layer [[[$block getDataBase] getTech] findLayer $::env(GUIDE_LAYER)]
    set die [$block getDieArea]
    set ::guide_layer_blockage [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
}

proc clear_detailed_route_layers {} {
  if {[info exists ::guide_layer_blockage]} {
    odb::dbObstruction_destroy $::guide_layer_blockage
    unset ::guide_layer_blockage
  }
}
