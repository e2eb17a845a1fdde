# Top level, release 1.6 with the BISTSTAT reset repair (eco/biststat/) as a
# functional ECO on its routed top (doc/plan.rst, "BISTSTAT during rst_n").
# The design is release 1.6's copy of the sources with the repair applied. Its
# limits are the derivative's alone.
include = ["signoff/lucerne_ec_sp.limits.toml", "signoff/lucerne_ec.checks.toml", "signoff/lucerne_ec_biststat.checks.toml", "signoff/lucerne_ec_sp_biststat.frozen.toml"]

[vars]
design = "designs/lucerne_ec_sp_biststat.json"
layout = "lucerne_ec_biststat"
build = "build/sp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/sp/signoff/ec_band_sp"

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

# On this top the router also rewires 150 to 230 nets of the north strip,
# far from the change, where its first pass after the edit reports shorts
# and spacings of its own on the start's wiring (runs/README.rst, run 75);
# the repair's own nets are 3
[[goal]]
figure = "nets_rerouted"
max = 300

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[power]
# The chip's TopMetal2 straps land on the ten tap pads, a VDD pad west and a
# VSS pad east of x = (2i+1)W/10 on the derivative's 4,413.60 um outline, fed
# here at their centers.
sources.VDD = [
    ["TopMetal1", 435.36, 850.50],
    ["TopMetal1", 1318.08, 850.50],
    ["TopMetal1", 2200.80, 850.50],
    ["TopMetal1", 3083.52, 850.50],
    ["TopMetal1", 3966.24, 850.50],
]
sources.VSS = [
    ["TopMetal1", 447.36, 850.50],
    ["TopMetal1", 1330.08, 850.50],
    ["TopMetal1", 2212.80, 850.50],
    ["TopMetal1", 3095.52, 850.50],
    ["TopMetal1", 3978.24, 850.50],
]
