# ec_band for placement, clock tree and routing
# scan_en and test_mode are left free at 140 MHz, so shift paths get hold repair too.
set clk_period 7.142

source [file join [file dirname [info script]] ec_band.sdc]
