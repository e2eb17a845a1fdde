# ec_band layout settings, by stage

# Floorplan
# The block core of about 6.5 mm2 holds 3.37 mm2 of cells and SRAMs, 52%. The
# top's west region, strips and channels take about 1.44 mm2 of it with
# 0.47 mm2 of content, which leaves each partition about 1.264 mm2 for its
# 0.725 mm2 (19,000 cells at 25 um2 and 0.250 mm2 of SRAMs), so a partition
# is filled to 57%. Its width follows from its measured cells at that ratio.
set utilization 0.57
set utilization_tolerance 0.03

# The block is 1,140 um high. The north strip takes 160 and the south strip 30,
# and the partition gets the whole rows that fit in the 940 um between them
# with the top's margins and its own.
set height_limit 940.0

# Repair adds buffers and upsizes cells between synthesis and the placed
# netlist, by 7% on the first synthesized partition. The scan flops are
# counted from the netlist itself.
set repair_growth 1.07

# The core sits a little inside the die, on the site grid, so that only the
# TopMetal1 straps reach the edge and become supply pins. Rails and Metal5
# straps that touched it would become pins too.
set core_margin_x 0.96
set core_margin_y 3.78

# North pins sit between the two north SRAMs, so the SRAMs leave at least
# this much of the north edge free.
set pin_window_min 180.0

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
# The partition as a whole is far emptier.
set place_density 0.65
