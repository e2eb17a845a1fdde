# Top level, release 1.2 with the BISTSTAT reset repair (eco/biststat/) as a
# functional ECO on its routed top (doc/plan.rst, "BISTSTAT during rst_n").
# The design is the copy of the sources with eco/clear/ and the repair
# applied; the partition is release 1.0's, with its views and sign-off.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec_biststat.checks.toml", "signoff/lucerne_ec_clear_biststat.frozen.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "designs/lucerne_ec_clear_biststat.json"
layout = "lucerne_ec_clear_biststat"
build = "build"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/signoff/ec_band"

# The ECO's own targets: one gate and its wires, with room for repair buffers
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
