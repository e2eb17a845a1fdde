# lucerne-ec sub-band partition, single-port memory derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # twice the partition's estimate of 19,000

[limits]
ir_drop_pct = 0.4              # partition's share at peak load, from its TopMetal1 pins to its cells

[routing]
top_layer = "Metal5"           # partitions route signals up to Metal5
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0             # the reset input's bound to its synchronizer

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "macro_area_um2"      # three 64x64 single-port SRAMs
min = 151000

[[goal]]
figure = "power_mw"            # workload at the typical corner; four partitions and the top's own cells stay within the block's 144.5 mW
max = 34.0
