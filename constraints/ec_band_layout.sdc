# ec_band for placement, clock tree and routing
# scan_en and test_mode are left free at the functional period, so shift paths get hold repair too.
source [file join [file dirname [info script]] clk_period.tcl]

source [file join [file dirname [info script]] ec_band.sdc]
