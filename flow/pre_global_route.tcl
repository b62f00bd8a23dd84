# global route capacity by layer
# The platform holds back a quarter of every layer. The horizontal layers (M2,
# M4, M6) carry most of the wiring and overflowed at that, with free tracks
# left on every edge, so each layer is held back by what its use needs.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
