# Sub-band partition, release 1.0 at 140 MHz
include = ["signoff/ec_band.common.toml", "signoff/ec_band.sources.toml"]

[vars]
band_design = "designs/ec_band.json"
build = "build"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
