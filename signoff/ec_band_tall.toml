# Sub-band partition, release 1.3: the released partition laid out for the 3:1 outline
# at 140 MHz
include = ["signoff/ec_band.common.toml"]

[vars]
band_design = "designs/ec_band.json"
build = "build/tall"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"

[power]
# The top feeds the partition only at the north ends of its TopMetal1 straps,
# whose pins are centred at x = 5.84 + 40k um (VDD) and 25.84 + 40k um (VSS).
sources.VDD = [
    ["TopMetal1", 5.84, 985.76], ["TopMetal1", 45.84, 985.76], ["TopMetal1", 85.84, 985.76],
    ["TopMetal1", 125.84, 985.76], ["TopMetal1", 165.84, 985.76], ["TopMetal1", 205.84, 985.76],
    ["TopMetal1", 245.84, 985.76], ["TopMetal1", 285.84, 985.76], ["TopMetal1", 325.84, 985.76],
    ["TopMetal1", 365.84, 985.76], ["TopMetal1", 405.84, 985.76], ["TopMetal1", 445.84, 985.76],
    ["TopMetal1", 485.84, 985.76], ["TopMetal1", 525.84, 985.76], ["TopMetal1", 565.84, 985.76],
    ["TopMetal1", 605.84, 985.76], ["TopMetal1", 645.84, 985.76], ["TopMetal1", 685.84, 985.76],
    ["TopMetal1", 725.84, 985.76], ["TopMetal1", 765.84, 985.76], ["TopMetal1", 805.84, 985.76],
    ["TopMetal1", 845.84, 985.76],
]
sources.VSS = [
    ["TopMetal1", 25.84, 985.76], ["TopMetal1", 65.84, 985.76], ["TopMetal1", 105.84, 985.76],
    ["TopMetal1", 145.84, 985.76], ["TopMetal1", 185.84, 985.76], ["TopMetal1", 225.84, 985.76],
    ["TopMetal1", 265.84, 985.76], ["TopMetal1", 305.84, 985.76], ["TopMetal1", 345.84, 985.76],
    ["TopMetal1", 385.84, 985.76], ["TopMetal1", 425.84, 985.76], ["TopMetal1", 465.84, 985.76],
    ["TopMetal1", 505.84, 985.76], ["TopMetal1", 545.84, 985.76], ["TopMetal1", 585.84, 985.76],
    ["TopMetal1", 625.84, 985.76], ["TopMetal1", 665.84, 985.76], ["TopMetal1", 705.84, 985.76],
    ["TopMetal1", 745.84, 985.76], ["TopMetal1", 785.84, 985.76], ["TopMetal1", 825.84, 985.76],
]
