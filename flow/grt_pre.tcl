# BEFORE GLOBAL ROUTING
# M2 reaches every cell pin on M1, so more of its capacity is held back for
# pin access, and the upper layers take the longer wires.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
