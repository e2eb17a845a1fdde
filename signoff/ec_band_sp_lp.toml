# Sub-band partition, release 1.7: the power revision of the single-port
# memory derivative on release 1.6's floorplan (MEMORY=sp POWER=low). Its
# limits are the derivative's alone.
include = ["signoff/ec_band_sp.limits.toml", "signoff/ec_band.checks.toml"]

[vars]
band_design = "designs/ec_band_sp_lp.json"
build = "build/splp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# The partition keeps release 1.2's pins. bist_port_b chose the two-port
# macros' write port in BIST; the single-port macros have one port, so it is
# read by nothing
[[allow]]
what = "unread_input"
names = ["bist_port_b"]
reason = "the single-port SRAMs take both Marches on their one port, so the BIST port select of the two-port partition has nothing to select"

# The partition's own pins, which the top's testbench cannot see, with the
# derivative's copy of the bench
[[extra_bench]]
top = "ec_band_tb"
files = ["build/splp/src/model/ec_model_pkg.sv", "build/splp/src/tb/ec_tb_fault_pkg.sv", "build/splp/src/tb/ec_tb_pkg.sv", "build/splp/src/tb/ec_band_tb.sv"]
plusargs = ["+test=reset", "+test=bist_select"]

[power]
# The top feeds the partition only at the north ends of its TopMetal1 straps,
# whose centres lie at x = 7.60 + 40k um (VDD) and 27.60 + 40k um (VSS) on the
# derivative's 1,063.20 um outline.
sources.VDD = [
    ["TopMetal1", 7.60, 680.18], ["TopMetal1", 47.60, 680.18], ["TopMetal1", 87.60, 680.18],
    ["TopMetal1", 127.60, 680.18], ["TopMetal1", 167.60, 680.18], ["TopMetal1", 207.60, 680.18],
    ["TopMetal1", 247.60, 680.18], ["TopMetal1", 287.60, 680.18], ["TopMetal1", 327.60, 680.18],
    ["TopMetal1", 367.60, 680.18], ["TopMetal1", 407.60, 680.18], ["TopMetal1", 447.60, 680.18],
    ["TopMetal1", 487.60, 680.18], ["TopMetal1", 527.60, 680.18], ["TopMetal1", 567.60, 680.18],
    ["TopMetal1", 607.60, 680.18], ["TopMetal1", 647.60, 680.18], ["TopMetal1", 687.60, 680.18],
    ["TopMetal1", 727.60, 680.18], ["TopMetal1", 767.60, 680.18], ["TopMetal1", 807.60, 680.18],
    ["TopMetal1", 847.60, 680.18], ["TopMetal1", 887.60, 680.18], ["TopMetal1", 927.60, 680.18],
    ["TopMetal1", 967.60, 680.18], ["TopMetal1", 1007.60, 680.18], ["TopMetal1", 1047.60, 680.18],
]
sources.VSS = [
    ["TopMetal1", 27.60, 680.18], ["TopMetal1", 67.60, 680.18], ["TopMetal1", 107.60, 680.18],
    ["TopMetal1", 147.60, 680.18], ["TopMetal1", 187.60, 680.18], ["TopMetal1", 227.60, 680.18],
    ["TopMetal1", 267.60, 680.18], ["TopMetal1", 307.60, 680.18], ["TopMetal1", 347.60, 680.18],
    ["TopMetal1", 387.60, 680.18], ["TopMetal1", 427.60, 680.18], ["TopMetal1", 467.60, 680.18],
    ["TopMetal1", 507.60, 680.18], ["TopMetal1", 547.60, 680.18], ["TopMetal1", 587.60, 680.18],
    ["TopMetal1", 627.60, 680.18], ["TopMetal1", 667.60, 680.18], ["TopMetal1", 707.60, 680.18],
    ["TopMetal1", 747.60, 680.18], ["TopMetal1", 787.60, 680.18], ["TopMetal1", 827.60, 680.18],
    ["TopMetal1", 867.60, 680.18], ["TopMetal1", 907.60, 680.18], ["TopMetal1", 947.60, 680.18],
    ["TopMetal1", 987.60, 680.18], ["TopMetal1", 1027.60, 680.18],
]
