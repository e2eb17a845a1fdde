# Top level, releases 1.4 and 1.4.1: the error cause as a metal-only ECO on the
# 3:1 base's routed top (doc/plan.rst, "Spare cells and metal-only changes
# (release 1.4)" and "The cause split at the reply register (release 1.4.1)").
# The design is the copy of the sources with eco/clear/ and eco/cause/ applied;
# the partition is the base's, with its views and sign-off.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec_tall.sources.toml"]

[vars]
design = "designs/lucerne_ec_tall_cause.json"
layout = "lucerne_ec_tall_cause"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/tall/signoff/ec_band_tall"

# Against the frozen base's routed top: the same cells in the same places,
# and the grid's layers untouched, so the change costs Metal1 to Metal4 and
# Via1 to Via3 alone
[frozen]
start = "$build/lucerne_ec/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the base's spare cells; signoff/tall_base.sha256 pins the start"

# The ECO's own targets, bounds from the plan
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the edits change, counted before routing (reports/eco_edit.txt
# of release 1.4.1's patch: 45 new nets and 53 of the base's that gain or lose
# pins); the routing session may touch no other
[[goal]]
figure = "nets_rerouted"
max = 98
