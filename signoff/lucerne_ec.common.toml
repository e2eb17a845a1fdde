# Top level, with the four partitions as a hardened block, every speed grade and outline
# Included by signoff/lucerne_ec.toml (release 1.0, 140 MHz), signoff/lucerne_ec_160.toml
# (the 160 MHz grade), signoff/lucerne_ec_clear.toml (release 1.2, the clear ECO on
# release 1.0) and signoff/lucerne_ec_tall.toml (release 1.3, the 3:1 outline), which
# set the design, its layout folder and the clk period in [vars] and give the supply
# sources of their outline.
include = ["signoff/lucerne_ec.limits.toml", "signoff/lucerne_ec.checks.toml"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]
