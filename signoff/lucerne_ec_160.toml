# Top level, the 160 MHz speed grade: release 1.0's sources, outline, pins, taps
# and SRAMs, closed at 6.25 ns in func and mbist; scan shift stays at 25 MHz
include = ["signoff/lucerne_ec.common.toml", "signoff/lucerne_ec.pass.toml", "signoff/lucerne_ec.sources.toml"]

[vars]
design = "design.json"
layout = "lucerne_ec"
build = "build/g160"
period = "6.25"
power_mode = "func"
power_workload = "test=workload +period_ns=6.25"
band_signoff = "build/g160/signoff/ec_band_160"

# The grade's target in the main mode, func
[[goal]]
figure = "period_ns"
max = 6.25

# and in mbist: the locked 7.142 ns bound tightened to the grade's period
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

# The timing ECO on the routed database (flow/lucerne_ec/eco.tcl) against the
# routed database it started from
[frozen]
start = "$build/lucerne_ec/eco/start.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the last setup miss is mended by sizing on the routed top, with every placed cell kept where it stood"
