# Global routing layers

# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back on each layer, as the placer estimates routing
# Metal2 and Metal3 carry most pin access under the cells, so the router is kept off them more than the upper layers.
# Metal5 carries no pins and crosses the macros, where it is the only horizontal layer, so little of it is held back.
# The column beside the upper banks and the notch's inner corner took 1 to 80 tracks of overflow with the gated netlist
# at 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal5, and none at 0.60, 0.45 and 0.05. At the 7.142 ns period the
# placer spread the cells at the corner enough only with Metal2 at 0.50. The global route itself holds back less, as
# set before it runs.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
