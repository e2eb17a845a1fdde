# Sub-band partition: the checks of every speed grade, outline and memory
# Included by signoff/ec_band.common.toml (two-port SRAMs) and signoff/ec_band_sp.toml
# (the single-port derivative), which add the limits, the SRAMs and the bench.
design = "$band_design"

[files]
synth = "$build/ec_band/synth/ec_band.v"
def = "$build/ec_band/final.def"
gds = "$build/ec_band/final.gds"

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

[power]
# The workload runs clk at the grade's period; power_mode and power_workload
# give another mode's activity (-D on the command line)
mode = "$power_mode"
workload = "$power_workload"
