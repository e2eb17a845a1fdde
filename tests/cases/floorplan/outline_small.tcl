# A 460 x 92 um outline for the pin order case
set block_width 460.0
set block_height 92.0
set west_width 14.0
set channel_width 2.0
set partition_width 110.0
set partition_height 64.0
set north_strip 20.0
set south_strip 8.0
