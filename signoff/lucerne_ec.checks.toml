# Top level: the checks of every speed grade, outline and memory
# Included by signoff/lucerne_ec.common.toml (partitions with two-port SRAMs) and
# signoff/lucerne_ec_sp.toml (the single-port derivative), which add the limits and
# the partitions' SRAMs. The pass bits' crossing is given by
# signoff/lucerne_ec.pass.toml for the tops as released and by
# signoff/lucerne_ec_biststat.checks.toml for those with the BISTSTAT repair.
design = "$design"

[files]
synth = "$build/$layout/synth/lucerne_ec.v"
def = "$build/$layout/final.def"
gds = "$build/$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# The block's views are those of its routed layout
[[macro]]
name = "ec_band"
lef = "$build/ec_band/views/ec_band.lef"
gds = "$build/ec_band/final.gds"
report = "$band_signoff/report.json"
lib = { slow = "$build/ec_band/views/ec_band_slow.lib", typical = "$build/ec_band/views/ec_band_typ.lib", fast = "$build/ec_band/views/ec_band_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lucerne_ec_func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "mbist"
sdc = ["constraints/lucerne_ec_mbist.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/lucerne_ec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional use; the partitions' scan_in pins, tied low in the RTL, then feed only their scan multiplexers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the top's clock tree into a partition's"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.held"]
modes = ["func", "mbist"]
reason = "the raw reset reaches only the top's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_band*"]
modes = ["func", "mbist"]
reason = "each partition takes the raw reset to its own synchronizer, which its own sign-off checks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers and the tester holds rst_n still while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_bist.done"]
reason = "the BIST start level into clk and the done flag into tck, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the tester releases the TAP reset at least 10 ns away from a rising tck edge"

[power]
# The workload runs clk at the grade's period; power_mode and power_workload
# give another mode's activity (-D on the command line)
mode = "$power_mode"
workload = "$power_workload"
