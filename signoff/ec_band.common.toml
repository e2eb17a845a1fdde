# Sub-band partition, hardened and placed four times at the top, every speed grade and outline
# Included by signoff/ec_band.toml (release 1.0, 140 MHz), signoff/ec_band_160.toml
# (the 160 MHz grade) and signoff/ec_band_tall.toml (release 1.3, the 3:1 outline),
# which set the build folder and the clk period in [vars] and give the supply
# sources of their outline.
include = "signoff/ec_band.limits.toml"
design = "$band_design"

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
