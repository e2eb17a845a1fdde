# Supply sources of the 5:1 outline (releases 1.0 to 1.2)
[power]
# The chip's TopMetal2 straps land on the ten tap pads, fed here at their centers.
sources.VDD = [
    ["TopMetal1", 457.82, 899.64],
    ["TopMetal1", 1385.47, 899.64],
    ["TopMetal1", 2313.12, 899.64],
    ["TopMetal1", 3240.77, 899.64],
    ["TopMetal1", 4168.42, 899.64],
]
sources.VSS = [
    ["TopMetal1", 469.82, 899.64],
    ["TopMetal1", 1397.47, 899.64],
    ["TopMetal1", 2325.12, 899.64],
    ["TopMetal1", 3252.77, 899.64],
    ["TopMetal1", 4180.42, 899.64],
]
