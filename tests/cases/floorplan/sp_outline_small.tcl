# A 4120.32 x 824.04 um outline at 5:1, whose 3.40 mm2 is below the single-port derivative's die area
set block_width 4120.32
set block_height 824.04
set west_width 100.32
set channel_width 20.16
set partition_width 989.88
set partition_height 627.48
set north_strip 166.32
set south_strip 30.24
