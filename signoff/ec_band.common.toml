# Sub-band partition, hardened and placed four times at the top, every speed grade and outline
# Included by signoff/ec_band.toml (release 1.0, 140 MHz), signoff/ec_band_160.toml
# (the 160 MHz grade) and signoff/ec_band_tall.toml (release 1.3, the 3:1 outline),
# which set the build folder and the clk period in [vars] and give the supply
# sources of their outline.
include = ["signoff/ec_band.limits.toml", "signoff/ec_band.checks.toml"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# The partition's own pins, which the top's testbench cannot see: outputs at
# rst_n, the edge on which bist_idle rises, and a frame offered with bist_en
[[extra_bench]]
top = "ec_band_tb"
files = ["model/ec_model_pkg.sv", "tb/ec_tb_fault_pkg.sv", "tb/ec_tb_pkg.sv", "tb/ec_band_tb.sv"]
plusargs = ["+test=reset", "+test=bist_select"]
