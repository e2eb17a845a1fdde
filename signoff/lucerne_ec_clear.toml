# Top level, release 1.2: the per-band clear as a functional ECO on release
# 1.0's routed top (doc/plan.rst, "Per-band clear (release 1.2)"). The design
# is the copy of the sources with eco/clear/ applied; the partition is release
# 1.0's, with its views and sign-off.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec_clear.frozen.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "designs/lucerne_ec_clear.json"
layout = "lucerne_ec_clear"
build = "build"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/signoff/ec_band"

# The ECO's own targets, bounds from the plan
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
