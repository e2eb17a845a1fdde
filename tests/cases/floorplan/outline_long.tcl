# Outline of RTL freeze, 6.7:1
set block_width 5381.28
set block_height 801.36
set west_width 100.32
set channel_width 20.16
set partition_width 1305.12
set partition_height 619.92
set north_strip 151.2
set south_strip 30.24
