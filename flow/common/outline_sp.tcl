# Block and partition outline of the single-port memory derivative
# Sourced at the end of flow/common/outline.tcl, whose grid, west region,
# channels, strips, pin window and taps it keeps. Only the measured area and
# what follows from it change.

# Measured area
# The cells are those of the derivative's first full pass to GDS, fill and
# diodes left out: 257,852 um2 in the routed partition and 186,172 um2 of the
# top's own (design area less SRAMs and diodes in each final stage's report).
# The top's own cells were release 1.0's estimate of 125,000 um2 in its
# outline, and its routed top held 184,008 um2. Each partition holds three
# 64x64 single-port SRAMs (LEF outline 784.48 x 64.36 um), the top its four
# 256x32 delay lines. The cells and SRAMs come to 2.021 mm2.
set band_cell_area 257850.0
set top_cell_area 186170.0
set band_sram_area [expr {3 * 784.48 * 64.36}]
set sram_area [expr {4 * $band_sram_area + $top_sram_area}]

# Block outline, 5:1 with the long axis east-west, in whole rows
set block_area [expr {(4 * $band_cell_area + $top_cell_area + $sram_area) / $utilization}]
set block_height [snap_near [expr {sqrt($block_area / $aspect)}] $row_height]

# Partition width and height
set partition_core_width [snap_near [expr {($block_area / $block_height - $west_width - 3 * $channel_width) / 4 - 2 * $partition_margin_x}] $site_width]
set partition_width [format %.3f [expr {$partition_core_width + 2 * $partition_margin_x}]]
set block_width [format %.3f [expr {$west_width + 4 * $partition_width + 3 * $channel_width}]]
set partition_height [format %.3f [expr {$block_height - $north_strip - $south_strip}]]
set partition_core_height [format %.3f [expr {$partition_height - 2 * $partition_margin_y}]]

# Supply taps at x = (2i+1)W/10 of the new width
# Rows stay clear of a tap where the Metal5 bus carries most current. The
# bus current falls linearly from the tap to halfway to the next one, 441 um
# here against 464 um, and the block draws about 8% less (144.5 mW against
# 157 mW), so the bus carries at 117 um what the 5:1 layout's carried at
# 150 um: 0.92 x (1 - 117 / 441) = 1 - 150 / 464. We round up to 120 um, as
# the 3:1 derivative does.
set tap_row_clearance 120.0
set tap_x {}
for {set i 0} {$i < $tap_count} {incr i} {
    lappend tap_x [expr {(2 * $i + 1) * $block_width / (2 * $tap_count)}]
}
