# These are set only now because the placer reads them too. With the kit's usual 0.65 on Metal2 and 0.5 on
# Metal3, global route of run T6 overflowed on about 6,000 cells around the SRAM rows; with these it was a
# few hundred.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
