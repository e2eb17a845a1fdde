# Sub-band partition, the 160 MHz speed grade: release 1.0's sources, outline, pins, taps
# and SRAMs, closed at 6.25 ns in func and mbist; scan shift stays at 25 MHz
include = ["signoff/ec_band.common.toml", "signoff/ec_band.sources.toml"]

[vars]
band_design = "designs/ec_band.json"
build = "build/g160"
period = "6.25"
power_mode = "func"
power_workload = "test=workload +period_ns=6.25"

# The grade's target in the main mode, func
[[goal]]
figure = "period_ns"
max = 6.25

# and in mbist: the locked 7.142 ns bound tightened to the grade's period
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]
