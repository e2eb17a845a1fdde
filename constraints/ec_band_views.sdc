# ec_band for the timing views that the top reads
# The views leave the pin drivers out, so that the top's own cells drive the
# pins and the clock driver is not counted into every arc.
source [file join [file dirname [info script]] clk_period.tcl]
set timing_views 1

source [file join [file dirname [info script]] ec_band.sdc]
