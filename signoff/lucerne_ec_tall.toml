# Top level, release 1.3: release 1.2's function (the sources with eco/clear/
# applied, synthesized from the start) laid out for the 3:1 outline at 140 MHz
include = ["signoff/lucerne_ec.common.toml"]

[vars]
design = "designs/lucerne_ec_tall.json"
layout = "lucerne_ec"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"
band_signoff = "build/tall/signoff/ec_band_tall"

[power]
# The chip's TopMetal2 straps land on the ten tap pads, fed here at their centers.
sources.VDD = [
    ["TopMetal1", 353.95, 1168.02],
    ["TopMetal1", 1073.86, 1168.02],
    ["TopMetal1", 1793.76, 1168.02],
    ["TopMetal1", 2513.66, 1168.02],
    ["TopMetal1", 3233.57, 1168.02],
]
sources.VSS = [
    ["TopMetal1", 365.95, 1168.02],
    ["TopMetal1", 1085.86, 1168.02],
    ["TopMetal1", 1805.76, 1168.02],
    ["TopMetal1", 2525.66, 1168.02],
    ["TopMetal1", 3245.57, 1168.02],
]
