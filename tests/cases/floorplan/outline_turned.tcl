# Outline at 5:1 with the long axis north-south
set block_width 929.88
set block_height 4638.24
set west_width 100.32
set channel_width 20.16
set partition_width 192.27
set partition_height 4456.8
set north_strip 151.2
set south_strip 30.24
