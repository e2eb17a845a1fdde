# lucerne_ec layout settings, by stage

# Clock tree
# The kit's Liberty allows a fanout of 8, which binds the tree too, so no
# cluster of sinks is larger. The skew bound keeps the port registers close to
# the mean arrival that the port budgets count from.
set cts_cluster_size 8
set cts_max_skew 0.15

# Timing repair after the tree
# Hold into the SRAMs needs about 0.1 ns in hand to survive extraction, so
# every end gets that margin. Setup is far from binding at the top.
set setup_margin 0.05
set hold_margin 0.10

# Routing layers
# Signals may use TopMetal1 over the strips, where the grid leaves it free.
# TopMetal2 belongs to the chip.
set signal_top_layer TopMetal1
set tm1_adjustment 0.3

# Routing
# Fill is plain filler cells, because the kit's decap cells break rule M1.b
# beside routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set route_iterations 64
set route_calls 3
