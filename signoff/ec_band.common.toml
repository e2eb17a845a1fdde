# Sub-band partition, hardened and placed four times at the top, every speed grade
# Included by signoff/ec_band.toml (release 1.0, 140 MHz) and signoff/ec_band_160.toml
# (the 160 MHz grade), which set the build folder and the clk period in [vars].
include = "signoff/ec_band.limits.toml"
design = "designs/ec_band.json"

[files]
synth = "$build/ec_band/synth/ec_band.v"
def = "$build/ec_band/final.def"
gds = "$build/ec_band/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# The partition is tested where it stands, in the top's bench, which also
# needs the delay-line SRAM
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/ec_band_func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "mbist"
sdc = ["constraints/ec_band_mbist.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/ec_band_shift.sdc"]

# 60% of the period belongs to the top's side of every partition pin
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional use"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the raw reset reaches only the partition's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer and the tester holds rst_n still while it shifts and captures"

# The partition's own pins, which the top's testbench cannot see: outputs at
# rst_n, the edge on which bist_idle rises, and a frame offered with bist_en
[[extra_bench]]
top = "ec_band_tb"
files = ["model/ec_model_pkg.sv", "tb/ec_tb_fault_pkg.sv", "tb/ec_tb_pkg.sv", "tb/ec_band_tb.sv"]
plusargs = ["+test=reset", "+test=bist_select"]

[power]
# The workload runs clk at the grade's period; power_mode and power_workload
# give another mode's activity (-D on the command line)
mode = "$power_mode"
workload = "$power_workload"
# The top feeds the partition only at the north ends of its TopMetal1 straps,
# whose centres lie at x = 9.68 + 40k um (VDD) and 29.68 + 40k um (VSS).
sources.VDD = [
    ["TopMetal1", 9.68, 729.32], ["TopMetal1", 49.68, 729.32], ["TopMetal1", 89.68, 729.32],
    ["TopMetal1", 129.68, 729.32], ["TopMetal1", 169.68, 729.32], ["TopMetal1", 209.68, 729.32],
    ["TopMetal1", 249.68, 729.32], ["TopMetal1", 289.68, 729.32], ["TopMetal1", 329.68, 729.32],
    ["TopMetal1", 369.68, 729.32], ["TopMetal1", 409.68, 729.32], ["TopMetal1", 449.68, 729.32],
    ["TopMetal1", 489.68, 729.32], ["TopMetal1", 529.68, 729.32], ["TopMetal1", 569.68, 729.32],
    ["TopMetal1", 609.68, 729.32], ["TopMetal1", 649.68, 729.32], ["TopMetal1", 689.68, 729.32],
    ["TopMetal1", 729.68, 729.32], ["TopMetal1", 769.68, 729.32], ["TopMetal1", 809.68, 729.32],
    ["TopMetal1", 849.68, 729.32], ["TopMetal1", 889.68, 729.32], ["TopMetal1", 929.68, 729.32],
    ["TopMetal1", 969.68, 729.32], ["TopMetal1", 1009.68, 729.32], ["TopMetal1", 1049.68, 729.32],
    ["TopMetal1", 1089.68, 729.32],
]
sources.VSS = [
    ["TopMetal1", 29.68, 729.32], ["TopMetal1", 69.68, 729.32], ["TopMetal1", 109.68, 729.32],
    ["TopMetal1", 149.68, 729.32], ["TopMetal1", 189.68, 729.32], ["TopMetal1", 229.68, 729.32],
    ["TopMetal1", 269.68, 729.32], ["TopMetal1", 309.68, 729.32], ["TopMetal1", 349.68, 729.32],
    ["TopMetal1", 389.68, 729.32], ["TopMetal1", 429.68, 729.32], ["TopMetal1", 469.68, 729.32],
    ["TopMetal1", 509.68, 729.32], ["TopMetal1", 549.68, 729.32], ["TopMetal1", 589.68, 729.32],
    ["TopMetal1", 629.68, 729.32], ["TopMetal1", 669.68, 729.32], ["TopMetal1", 709.68, 729.32],
    ["TopMetal1", 749.68, 729.32], ["TopMetal1", 789.68, 729.32], ["TopMetal1", 829.68, 729.32],
    ["TopMetal1", 869.68, 729.32], ["TopMetal1", 909.68, 729.32], ["TopMetal1", 949.68, 729.32],
    ["TopMetal1", 989.68, 729.32], ["TopMetal1", 1029.68, 729.32], ["TopMetal1", 1069.68, 729.32],
    ["TopMetal1", 1109.68, 729.32],
]
