# Partitions widened to 1,130 um without the block
set block_width 4638.24
set block_height 929.88
set west_width 100.32
set channel_width 20.16
set partition_width 1130.0
set partition_height 748.44
set north_strip 151.2
set south_strip 30.24
