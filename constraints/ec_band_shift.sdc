# ec_band in scan mode: shift and capture at 25 MHz
set clk_period 40.0

# The tester holds test_mode high for the whole pattern set and toggles scan_en.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ec_band.sdc]
