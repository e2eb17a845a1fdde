# Top level, release 1.3: release 1.2's function (the sources with eco/clear/
# applied, synthesized from the start) laid out for the 3:1 outline at 140 MHz
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec_tall.sources.toml"]

[vars]
design = "designs/lucerne_ec_tall.json"
layout = "lucerne_ec"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/tall/signoff/ec_band_tall"
