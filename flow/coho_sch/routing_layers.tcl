# Global-route layers of the top

# Signals route on M2 to M7, and M8 and M9 carry supply only. The global router
# also blocks the top routing layer over a block whose obstruction reaches the
# layer below it, so with M7 on top it left no M7 over the partitions (M6
# obstruction) and the upper row's buses overflowed M3 and M5 there. The router
# therefore gets M8 at zero capacity, which keeps M7 open over the partitions.
# Detailed routing stops at M7.
proc top_global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
}
