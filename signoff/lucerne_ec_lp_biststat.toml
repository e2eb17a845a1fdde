# Top level, release 1.5 with the BISTSTAT reset repair: release 1.2's repaired
# top (lucerne_ec_clear_biststat) as built, with the low-power partition in its
# four places (doc/plan.rst, "BISTSTAT during rst_n"). The design is the copy of
# the sources with eco/clear/, eco/power/ and the repair applied.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec_biststat.checks.toml", "signoff/lucerne_ec_lp_biststat.frozen.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "designs/lucerne_ec_lp_biststat.json"
layout = "lucerne_ec_lp_biststat"
build = "build/lp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/lp/signoff/ec_band_lp"

# The repair's own targets, as on release 1.2's repaired top
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Power on the workload at the typical corner: four partition runs and the
# top's own cells, 5% below release 1.2's 157.3 mW
[[goal]]
figure = "power_mw"
max = 149.4
