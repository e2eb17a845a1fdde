# Sub-band partition, release 1.5: the released partition laid out again for
# lower power on the 5:1 outline at 140 MHz (POWER=low)
include = ["signoff/ec_band.common.toml", "signoff/ec_band.sources.toml"]

[vars]
band_design = "designs/ec_band_lp.json"
build = "build/lp"
period = "7.142"
power_mode = "func"
power_workload = "test=workload"

# Power on the workload at the typical corner, derived with the top's goal
# (doc/plan.rst, "Power recovery (release 1.5)")
[[goal]]
figure = "power_mw"
max = 35.5
