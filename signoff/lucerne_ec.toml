# Top level, release 1.0 at 140 MHz
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "design.json"
layout = "lucerne_ec"
build = "build"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/signoff/ec_band"
