# Sub-band partition, release 1.6: the single-port memory derivative, three
# 64x64 single-port SRAMs in place of the two-port ones, on its own outline at
# 140 MHz (MEMORY=sp). Its limits are the derivative's alone.
include = ["signoff/ec_band_sp.limits.toml", "signoff/ec_band.checks.toml"]

[vars]
band_design = "designs/ec_band_sp.json"
build = "build/sp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# The partition's own pins, which the top's testbench cannot see, with the
# derivative's copy of the bench
[[extra_bench]]
top = "ec_band_tb"
files = ["build/sp/src/model/ec_model_pkg.sv", "build/sp/src/tb/ec_tb_fault_pkg.sv", "build/sp/src/tb/ec_tb_pkg.sv", "build/sp/src/tb/ec_band_tb.sv"]
plusargs = ["+test=reset", "+test=bist_select"]

[power]
# The top feeds the partition only at the north ends of its TopMetal1 straps,
# whose centres lie at x = 7.44 + 40k um (VDD) and 27.44 + 40k um (VSS) on the
# derivative's 1,022.88 um outline.
sources.VDD = [
    ["TopMetal1", 7.44, 649.94], ["TopMetal1", 47.44, 649.94], ["TopMetal1", 87.44, 649.94],
    ["TopMetal1", 127.44, 649.94], ["TopMetal1", 167.44, 649.94], ["TopMetal1", 207.44, 649.94],
    ["TopMetal1", 247.44, 649.94], ["TopMetal1", 287.44, 649.94], ["TopMetal1", 327.44, 649.94],
    ["TopMetal1", 367.44, 649.94], ["TopMetal1", 407.44, 649.94], ["TopMetal1", 447.44, 649.94],
    ["TopMetal1", 487.44, 649.94], ["TopMetal1", 527.44, 649.94], ["TopMetal1", 567.44, 649.94],
    ["TopMetal1", 607.44, 649.94], ["TopMetal1", 647.44, 649.94], ["TopMetal1", 687.44, 649.94],
    ["TopMetal1", 727.44, 649.94], ["TopMetal1", 767.44, 649.94], ["TopMetal1", 807.44, 649.94],
    ["TopMetal1", 847.44, 649.94], ["TopMetal1", 887.44, 649.94], ["TopMetal1", 927.44, 649.94],
    ["TopMetal1", 967.44, 649.94], ["TopMetal1", 1007.44, 649.94],
]
sources.VSS = [
    ["TopMetal1", 27.44, 649.94], ["TopMetal1", 67.44, 649.94], ["TopMetal1", 107.44, 649.94],
    ["TopMetal1", 147.44, 649.94], ["TopMetal1", 187.44, 649.94], ["TopMetal1", 227.44, 649.94],
    ["TopMetal1", 267.44, 649.94], ["TopMetal1", 307.44, 649.94], ["TopMetal1", 347.44, 649.94],
    ["TopMetal1", 387.44, 649.94], ["TopMetal1", 427.44, 649.94], ["TopMetal1", 467.44, 649.94],
    ["TopMetal1", 507.44, 649.94], ["TopMetal1", 547.44, 649.94], ["TopMetal1", 587.44, 649.94],
    ["TopMetal1", 627.44, 649.94], ["TopMetal1", 667.44, 649.94], ["TopMetal1", 707.44, 649.94],
    ["TopMetal1", 747.44, 649.94], ["TopMetal1", 787.44, 649.94], ["TopMetal1", 827.44, 649.94],
    ["TopMetal1", 867.44, 649.94], ["TopMetal1", 907.44, 649.94], ["TopMetal1", 947.44, 649.94],
    ["TopMetal1", 987.44, 649.94],
]
