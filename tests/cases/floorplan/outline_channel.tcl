# Outline at 5:1 whose channels are 45 um
set block_width 4635.32
set block_height 929.88
set west_width 100.32
set channel_width 45.0
set partition_width 1100.0
set partition_height 748.44
set north_strip 151.2
set south_strip 30.24
