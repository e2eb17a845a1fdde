# lucerne-ec top level, single-port memory derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # twice the top's own estimate of 11,000 (partitions are macros here)

[limits]
ir_drop_pct = 1.2              # top's share at peak load: 24 mV at 1.25 times that load is 1.6%, of which the partition takes 0.4%

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0             # crossings and asynchronous inputs

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.142              # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift"]
period_ns = 50.0               # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["rx*", "tx*", "out*"]  # streams to the abutting neighbours
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["tdi", "tms", "tdo", "tdo_oe"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_bins"          # accepted bin counts
min = 48
max = 96

[[goal]]
figure = "frame_overhead_cycles"   # one frame every bins+6 cycles at most, from the sustained workload
value = "bench_frame_cycles - bench_bins"
max = 6

[[goal]]
figure = "macro_area_um2"      # four 256x32 single-port SRAMs and four partitions of at least their three 64x64 single-port SRAMs' area
min = 803000

[[goal]]
figure = "die_area_um2"        # 52% whole-block utilization of about 1.94 mm2 of cells and SRAMs, within the 50% to 54% band
min = 3550000
max = 3900000

[[goal]]
figure = "power_mw"            # workload at the typical corner: four partitions at 34.0 mW and the top's own cells
max = 144.5
