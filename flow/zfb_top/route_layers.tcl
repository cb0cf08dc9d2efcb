# Routing layers for global routing, set again from the configuration, so that a change takes effect from the
# global route on without a new floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
  clock layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"

# Derate M6 and M7 by less than the platform's 25%. Over the partitions they carry only the top's buses, at under 5%
# of their capacity, and with 25% the H-tree trunk and the buses along the spine overflowed by one track in five
# gcells of the spine's middle row (M6 overflow 99 in the first global route of the top).
foreach layer {M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(TOP_UPPER_LAYER_ADJUSTMENT)
}
puts "route: M6 and M7 derated by $::env(TOP_UPPER_LAYER_ADJUSTMENT)"
