# Top level, the 160 MHz grade with the BISTSTAT reset repair (eco/biststat/)
# as a functional ECO on its routed top (doc/plan.rst, "BISTSTAT during rst_n").
# The design is the copy of the sources with the repair applied; the partition
# is the grade's, with its views and sign-off. Scan shift stays at 25 MHz.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec_biststat.checks.toml", "signoff/lucerne_ec_160_biststat.frozen.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "designs/lucerne_ec_160_biststat.json"
layout = "lucerne_ec_biststat"
build = "build/g160"
period = "6.25"
power_mode = "func"
power_workload = "test=workload +period_ns=6.25"
band_signoff = "build/g160/signoff/ec_band_160"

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

