# ROUTING LAYERS
# Signals route up to TopMetal1 and never above it. Metal1 holds the rails and the cell pins, so the router
# reaches it only for pin access. Metal2 and Metal3 are derated most, because pin access crowds them and
# the detailed router then spends most of its time there. TopMetal1 is not derated: it has no pins, and
# between its power straps many gcell edges hold two tracks, which a derating of 0.10 rounds down to one.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.0
