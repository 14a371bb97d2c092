# Global routing capacity

# Hold back less of each layer than the placer's estimate does
# At the 7.142 ns period the timing repair leaves more buffers on the wires that pass the notch's inner corner, and
# with the placer's values the route ended with 3 to 31 tracks of overflow there, all on gcell edges with free
# tracks. Detailed routing needs less room held back than the placer assumes, and the routed layout must show no
# violation for these values to stand.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
