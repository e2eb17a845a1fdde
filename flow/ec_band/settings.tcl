# ec_band layout settings, by stage

source flow/common/outline.tcl

# Floorplan
# The outline comes from the block's (flow/common/outline.tcl). With 230,000
# um2 of cells and 250,054 um2 of SRAMs in its 1,303.20 x 612.36 um core, the
# partition is filled to 60%, because the top's strips are sparser than the
# block's 52%.
set partition_utilization [expr {($band_cell_area + $band_sram_area) / ($partition_core_width * $partition_core_height)}]
set utilization_tolerance 0.03

# Repair adds buffers and upsizes cells between synthesis and the placed
# netlist, by 7% on the first synthesized partition. The scan flops are
# counted from the netlist itself.
set repair_growth 1.07

# Halos around the SRAMs
# The pin side gets four rows so that the first cells leave every Metal2 pin
# room to drop and turn. Edges beside rows need only clear the SRAM's Metal1
# to Metal4 blockage.
set halo_pin 15.0
set halo_side 5.0

# Pins
# Pins keep this far from an SRAM edge, so the pin wires do not run along its
# blockage.
set pin_layer Metal4
set pin_inset 5.0
set scan_chains 4

# Power grid
# See pdn.tcl for the sizing.
set rail_width 0.44
set tm1_width 8.0
set tm1_pitch 40.0
set m5_width 1.2
set m5_pitch 120.96
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set stack_columns 8

# Placement
# The datapath is packed to 65% where it stands, so that its wires stay short.
# The partition as a whole is far emptier. A build may give another target in
# BAND_PLACE_DENSITY.
set place_density [expr {[info exists ::env(BAND_PLACE_DENSITY)] ? $::env(BAND_PLACE_DENSITY) : 0.65}]

# Clock tree
# The kit's Liberty allows a fanout of 8, which binds the tree too, so no
# cluster of sinks is larger. The skew bound keeps the port registers close to
# the mean arrival that the port budgets count from.
set cts_cluster_size 8
# A build may give the bound in BAND_CTS_MAX_SKEW.
set cts_max_skew [expr {[info exists ::env(BAND_CTS_MAX_SKEW)] ? $::env(BAND_CTS_MAX_SKEW) : 0.10}]

# SRAM clocks, where a grade sets SRAM_CLOCK_LEAD: each SRAM's own buffer
# takes its clock from a tree buffer within this distance of its clock pins
set sram_clock_distance 400.0
set sram_clock_buffer sg13g2_buf_4

# Timing repair after the tree
# Hold repair aims 0.1 ns past the limit, the margin that hold into the kit's
# SRAMs has needed to stay met at sign-off's fast corner.
# A build may set other margins in BAND_SETUP_MARGIN and BAND_HOLD_MARGIN.
set setup_margin [expr {[info exists ::env(BAND_SETUP_MARGIN)] ? $::env(BAND_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(BAND_HOLD_MARGIN)] ? $::env(BAND_HOLD_MARGIN) : 0.10}]

# Routing
# Fill is plain filler cells. The kit's decap cells break rule M1.b once they
# stand beside routed Metal1.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set route_iterations 64
