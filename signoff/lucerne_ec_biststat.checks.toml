# Crossings of the tops with the BISTSTAT repair (eco/biststat/), in which
# rst_n also resets the TAP's synchronized done
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tap.u_done_sync.meta", "u_tap.u_done_sync.q"]
modes = ["func", "mbist"]
reason = "rst_n clears the TAP's synchronized done at once, together with done and the pass bits in the clk domain, and releases it while done is held low there, so both stages hold 0 through the release; the bench's reset_tap run captures BISTSTAT with rst_n falling at points within two tck periods of the capture and after a minimum rst_n at the slowest tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.pass"]
reason = "the TAP captures the pass bits only while its synchronized done is high; they change only during a run, which holds done low and which the TAP starts itself, masking done until it has seen it low, or at rst_n, which clears the TAP's synchronized done at the same moment"
