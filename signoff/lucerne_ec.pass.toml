# The pass bits' crossing on the tops as released, before the BISTSTAT repair
[[crossing]]
scheme = "qualified"
from = ["u_bist.pass"]
reason = "the TAP captures the pass bits only while its synchronized done is high, and they stay still while done is high except at rst_n, which clears them at once while the TAP's copy of done, reset by trst_n alone, stays high for two more tck edges, so that a capture then can read done 1 with every pass bit 0 (doc/releases.rst, the BISTSTAT fault of releases 1.0 to 1.7)"
