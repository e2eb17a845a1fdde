# Top level, release 1.5: release 1.2's ECO'd top as built, with the low-power
# partition in its four places (doc/plan.rst, "Power recovery (release 1.5)").
# The design is the copy of the sources with eco/clear/ and eco/power/ applied.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "designs/lucerne_ec_lp.json"
layout = "lucerne_ec_lp"
build = "build/lp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/lp/signoff/ec_band_lp"

# Power on the workload at the typical corner: four partition runs and the
# top's own cells, 5% below release 1.2's 157.3 mW
[[goal]]
figure = "power_mw"
max = 149.4
