# Top level, release 1.4: the error cause as a metal-only ECO on the 3:1 base's
# routed top (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)").
# The design is the copy of the sources with eco/clear/ and eco/cause/ applied.
include = ["signoff/lucerne_ec.common.toml"]

[vars]
design = "designs/lucerne_ec_tall_cause.json"
layout = "lucerne_ec_tall_cause"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/tall/signoff/ec_band_tall"
