# Supply sources of the 3:1 top, included by signoff/lucerne_ec_tall.toml and
# signoff/lucerne_ec_tall_cause.toml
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
