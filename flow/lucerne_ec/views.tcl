# Kit views, and the partition's timing views when they exist

source flow/common/libraries.tcl

# Without the partition's Liberty the partitions are black boxes, and every
# path into or out of them is left untimed (top-only timing).
set band_timing "top only"
if {$::env(BAND_LIB_SLOW) ne "" && $::env(BAND_LIB_FAST) ne ""} {
    read_liberty -corner slow $::env(BAND_LIB_SLOW)
    read_liberty -corner fast $::env(BAND_LIB_FAST)
    set band_timing "with partition models"
}
