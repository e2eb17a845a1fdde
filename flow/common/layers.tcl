# Routing layers

# Signals stay on Metal2 to Metal5. TopMetal1 holds the block's grid and
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity held back for detailed routing. Metal2 and Metal3 give up the most,
# to cell pins and the grid's via stacks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
