# Routing layers for global routing, set again from the configuration, so that a change of the clock layers takes
# effect from the global route on without a new floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
  clock layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
