# Top level, release 1.7: the power revision of the single-port memory
# derivative on release 1.6's outline, pins, bands and grid (MEMORY=sp
# POWER=low). The design is the copy of the sources with eco/clear/,
# eco/power/, eco/sp/ and the revision's patches applied. Its limits are the
# derivative's alone.
include = ["signoff/lucerne_ec_sp.limits.toml", "signoff/lucerne_ec.checks.toml", "signoff/lucerne_ec.pass.toml"]

[vars]
design = "designs/lucerne_ec_sp_lp.json"
layout = "lucerne_ec"
build = "build/splp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/splp/signoff/ec_band_sp_lp"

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
