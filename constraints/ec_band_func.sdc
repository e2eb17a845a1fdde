# ec_band in functional mode
source [file join [file dirname [info script]] clk_period.tcl]

# test_mode is low in functional use
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ec_band.sdc]
