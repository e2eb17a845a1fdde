# lucerne_ec layout settings, by stage

# Clock tree
# The kit's Liberty allows a fanout of 8, which binds the tree too, so no
# cluster of sinks is larger. The skew bound keeps the port registers close to
# the mean arrival that the port budgets count from. A build may give the
# bound in TOP_CTS_MAX_SKEW.
set cts_cluster_size 8
set cts_max_skew [expr {[info exists ::env(TOP_CTS_MAX_SKEW)] ? $::env(TOP_CTS_MAX_SKEW) : 0.15}]

# SRAM clocks, where a grade sets SRAM_CLOCK_LEAD: each SRAM's own buffer
# takes its clock from a tree buffer within this distance of its clock pins
set sram_clock_distance 400.0
set sram_clock_buffer sg13g2_buf_4

# Timing repair after the tree
# Hold into the SRAMs needs about 0.1 ns in hand to survive extraction, so
# every end gets that margin. Setup is far from binding at the top at 140 MHz.
# A grade whose SRAMs are clocked ahead of their registers (SRAM_CLOCK_LEAD)
# gains that lead on the SRAMs' input hold, and may set a smaller margin in
# TOP_HOLD_MARGIN: at 160 MHz the 0.1 ns margin put two 0.6 ns delay cells on
# stream inputs whose hold then stood 0.5 ns past its limit at the fast corner.
set setup_margin 0.05
set hold_margin [expr {[info exists ::env(TOP_HOLD_MARGIN)] ? $::env(TOP_HOLD_MARGIN) : 0.10}]

# ECO on the routed database (eco.tcl)
# Endpoints under this slack, setup and hold, count as failing and are
# repaired up to it, so that sign-off's own extraction of the new wires keeps
# them met.
set eco_margin 0.03
# Slew and load are repaired 10% inside Liberty's limits on sign-off's own
# parasitics
set eco_slew_margin 10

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
