# Block and partition outline, fixed at RTL freeze from measured area

# Kit grid (CoreSite)
set site_width 0.48
set row_height 3.78

proc snap_up {value grid} {
    format %.3f [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
    format %.3f [expr {round($value / $grid) * $grid}]
}

# Measured area
# The partition's cells are those of its routed database, fill and diodes
# left out (230,108 um2 in the route stage's report; the first placement had
# 219,575). The top's cells come from its synthesis (111,470 um2 without its
# four SRAMs), plus scan, tree and repair at the partition's rate. The SRAM
# area is that of the LEF outlines: four single-port 256x32 macros at the top
# and two 256x32 and one 256x16 two-port macros in each partition.
set band_cell_area 230000.0
set top_cell_area 125000.0
set band_sram_area [expr {2 * 702.83 * 136.97 + 419.95 * 136.97}]
set top_sram_area [expr {4 * 416.64 * 118.78}]
set sram_area [expr {4 * $band_sram_area + $top_sram_area}]
set utilization 0.52

# Partition width
# The two north SRAMs (702.83 and 419.95 um) and the pin window between them
# bound it. The core sits a little inside the partition's own outline, so that
# only the TopMetal1 straps reach its edge and become supply pins.
set pin_window_min 180.0
set partition_margin_x 0.96
set partition_margin_y 3.78
set partition_core_width [snap_up [expr {702.83 + 419.95 + $pin_window_min}] $site_width]
set partition_width [format %.3f [expr {$partition_core_width + 2 * $partition_margin_x}]]

# Block width
# West region, then the four partitions in a row with plain channels between
# them.
set west_width [snap_up 100.0 $site_width]
set channel_width [snap_up 20.0 $site_width]
set block_width [format %.3f [expr {$west_width + 4 * $partition_width + 3 * $channel_width}]]

# Block height
# The whole block, counted flat, is filled to the target ratio.
set block_area [expr {(4 * $band_cell_area + $top_cell_area + $sram_area) / $utilization}]
set block_height [snap_near [expr {$block_area / $block_width}] $row_height]

# Strips and partition height
# The north strip holds the delay-line SRAMs (118.78 um) and a row of logic
# below them, the south strip the output stages. The partition takes the rest.
set north_strip [snap_up 150.0 $row_height]
set south_strip [snap_up 30.0 $row_height]
set partition_height [format %.3f [expr {$block_height - $north_strip - $south_strip}]]
set partition_core_height [format %.3f [expr {$partition_height - 2 * $partition_margin_y}]]
