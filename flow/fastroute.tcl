# Routing capacity by layer. A quarter of Metal2 is held back for the cells' pin access. The
# adjustments 0.65, 0.5 and 0.15 on Metal2, Metal3 and above left 245 gcell edges over capacity
# around the context SRAMs, and any cut on Metal3 to Metal5 left some.
set_global_routing_layer_adjustment Metal2 0.2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
