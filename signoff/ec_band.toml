# Sub-band partition, hardened and placed four times at the top
include = "signoff/ec_band.limits.toml"
design = "designs/ec_band.json"

[files]
synth = "build/ec_band/synth/ec_band.v"
def = "build/ec_band/final.def"
gds = "build/ec_band/final.gds"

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

[[mode]]
name = "mbist"
sdc = ["constraints/ec_band_mbist.sdc"]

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

[power]
workload = "test=workload"
# The top feeds the partition only at the north ends of its TopMetal1 straps.
sources.VDD = [
    ["TopMetal1", 8.56, 615.92], ["TopMetal1", 48.56, 615.92], ["TopMetal1", 88.56, 615.92],
    ["TopMetal1", 128.56, 615.92], ["TopMetal1", 168.56, 615.92], ["TopMetal1", 208.56, 615.92],
    ["TopMetal1", 248.56, 615.92], ["TopMetal1", 288.56, 615.92], ["TopMetal1", 328.56, 615.92],
    ["TopMetal1", 368.56, 615.92], ["TopMetal1", 408.56, 615.92], ["TopMetal1", 448.56, 615.92],
    ["TopMetal1", 488.56, 615.92], ["TopMetal1", 528.56, 615.92], ["TopMetal1", 568.56, 615.92],
    ["TopMetal1", 608.56, 615.92], ["TopMetal1", 648.56, 615.92], ["TopMetal1", 688.56, 615.92],
    ["TopMetal1", 728.56, 615.92], ["TopMetal1", 768.56, 615.92], ["TopMetal1", 808.56, 615.92],
    ["TopMetal1", 848.56, 615.92], ["TopMetal1", 888.56, 615.92], ["TopMetal1", 928.56, 615.92],
    ["TopMetal1", 968.56, 615.92], ["TopMetal1", 1008.56, 615.92], ["TopMetal1", 1048.56, 615.92],
    ["TopMetal1", 1088.56, 615.92], ["TopMetal1", 1128.56, 615.92], ["TopMetal1", 1168.56, 615.92],
    ["TopMetal1", 1208.56, 615.92], ["TopMetal1", 1248.56, 615.92], ["TopMetal1", 1288.56, 615.92],
]
sources.VSS = [
    ["TopMetal1", 28.56, 615.92], ["TopMetal1", 68.56, 615.92], ["TopMetal1", 108.56, 615.92],
    ["TopMetal1", 148.56, 615.92], ["TopMetal1", 188.56, 615.92], ["TopMetal1", 228.56, 615.92],
    ["TopMetal1", 268.56, 615.92], ["TopMetal1", 308.56, 615.92], ["TopMetal1", 348.56, 615.92],
    ["TopMetal1", 388.56, 615.92], ["TopMetal1", 428.56, 615.92], ["TopMetal1", 468.56, 615.92],
    ["TopMetal1", 508.56, 615.92], ["TopMetal1", 548.56, 615.92], ["TopMetal1", 588.56, 615.92],
    ["TopMetal1", 628.56, 615.92], ["TopMetal1", 668.56, 615.92], ["TopMetal1", 708.56, 615.92],
    ["TopMetal1", 748.56, 615.92], ["TopMetal1", 788.56, 615.92], ["TopMetal1", 828.56, 615.92],
    ["TopMetal1", 868.56, 615.92], ["TopMetal1", 908.56, 615.92], ["TopMetal1", 948.56, 615.92],
    ["TopMetal1", 988.56, 615.92], ["TopMetal1", 1028.56, 615.92], ["TopMetal1", 1068.56, 615.92],
    ["TopMetal1", 1108.56, 615.92], ["TopMetal1", 1148.56, 615.92], ["TopMetal1", 1188.56, 615.92],
    ["TopMetal1", 1228.56, 615.92], ["TopMetal1", 1268.56, 615.92],
]
