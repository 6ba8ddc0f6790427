# Metal2 carries most cell pin access, so it gets the largest cut.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The root net, the trunk, the split, the H-tree arms and the tap nets are drawn by script, so of
# the clock nets that drive no register the router gets only the upper spine tree, on Metal4 and
# Metal5, and the leaves stay on the signal layers. TopMetal1 is left out of the clock range, because with it in the range the
# router also put over a hundred signal nets on TopMetal1.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
