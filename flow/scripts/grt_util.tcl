# ==============================================================================
# grt_util.tcl
# Routing reserve of the global router, shared by the stages that reroute
# ==============================================================================

# The reserve on each layer is a setting of the session, not of the
# database, so a stage that reroutes nets incrementally after the global
# routing stage must set it again; without it the rerouted nets are routed
# on the full capacity of M2 and M3 and their guides ask the detailed
# router for tracks that the reserve was meant to keep for pin access.
proc set_routing_reserve {} {
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.10
  if {[info exists ::env(CLOCK_LAYERS)]} {
    set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
  }
}
