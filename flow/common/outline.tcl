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

# Block outline
# The whole block, counted flat, is filled to the target ratio, and the chip
# floorplan asks for about 5:1 with the long axis east-west. The height is
# taken in whole rows.
set aspect 5.0
set block_area [expr {(4 * $band_cell_area + $top_cell_area + $sram_area) / $utilization}]
set block_height [snap_near [expr {sqrt($block_area / $aspect)}] $row_height]

# Partition width
# West region, then the four partitions in a row with plain channels between
# them. The partitions take what is left of the width in whole sites. Their
# core sits a little inside their own outline, so that only the TopMetal1
# straps reach its edge and become supply pins.
set west_width [snap_up 100.0 $site_width]
set channel_width [snap_up 20.0 $site_width]
set partition_margin_x 0.96
set partition_margin_y 3.78
set partition_core_width [snap_near [expr {($block_area / $block_height - $west_width - 3 * $channel_width) / 4 - 2 * $partition_margin_x}] $site_width]
set partition_width [format %.3f [expr {$partition_core_width + 2 * $partition_margin_x}]]
set block_width [format %.3f [expr {$west_width + 4 * $partition_width + 3 * $channel_width}]]

# Pin windows
# The partition's ports leave beside its SRAMs on the north and south edges.
# The north window is kept to 180 um, so the feeder's buses drop into it
# rather than spreading along the logic row above.
set pin_window_min 180.0

# Strips and partition height
# The north strip holds the delay-line SRAMs (118.78 um) and a row of logic
# below them, 45 um tall, which carries each feeder's 96-bit frame east-west
# to its partition's pins. The south strip holds the output stages. The
# partition takes the rest.
set north_strip [snap_up 165.0 $row_height]
set south_strip [snap_up 30.0 $row_height]
set partition_height [format %.3f [expr {$block_height - $north_strip - $south_strip}]]
set partition_core_height [format %.3f [expr {$partition_height - 2 * $partition_margin_y}]]

# Supply taps
# The chip's TopMetal2 straps land on five VDD and five VSS pads in the north
# strip, a VDD pad west and a VSS pad east of x = (2i+1)W/10. Each pad is the
# top of a TopMetal1 column that runs down to the partitions, so the
# delay-line SRAMs keep clear of the columns. The north strip has no rows
# within tap_row_clearance of a tap (flow/lucerne_ec/floorplan.tcl).
set tap_count 5
set tap_pad_width 10.0
set tap_pad_gap 2.0
set tap_sram_clearance 20.0
set tap_row_clearance 150.0
set tap_x {}
for {set i 0} {$i < $tap_count} {incr i} {
    lappend tap_x [expr {(2 * $i + 1) * $block_width / (2 * $tap_count)}]
}

# A derivative with an outline of its own names its derivation here
if {[info exists ::env(OUTLINE_DERIVATIVE)]} {
    source $::env(OUTLINE_DERIVATIVE)
}
