# Top level, release 1.4.1 with the BISTSTAT reset repair (eco/biststat/) as a
# metal-only ECO on the spares that its cause change left (doc/plan.rst,
# "BISTSTAT during rst_n"). The design is the copy of the sources with
# eco/clear/, eco/cause/ and the repair applied; the partition is the base's,
# with its views and sign-off.
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec_biststat.checks.toml", "signoff/lucerne_ec_tall.sources.toml"]

[vars]
design = "designs/lucerne_ec_tall_cause_biststat.json"
layout = "lucerne_ec_tall_cause_biststat"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/tall/signoff/ec_band_tall"

# Against release 1.4.1's routed top: the same cells in the same places,
# and the grid's layers untouched, so the change costs Metal1 to Metal4 and
# Via1 to Via3 alone
[frozen]
start = "$build/lucerne_ec_tall_cause/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the spare cells that release 1.4.1 left free, on its ECO'd top, whose own start signoff/tall_base.sha256 pins"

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

# The nets that the edits change, counted before routing (reports/eco_edit.txt:
# 3 new nets and 5 of the start's that gain or lose pins); the routing
# session may touch no other
[[goal]]
figure = "nets_rerouted"
max = 8
