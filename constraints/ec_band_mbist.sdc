# ec_band in memory BIST mode
source [file join [file dirname [info script]] clk_period.tcl]

# test_mode is low while BIST runs
set_case_analysis 0 [get_ports test_mode]
# scan_en is low while BIST runs
set_case_analysis 0 [get_ports scan_en]
# The SRAMs' BIST select stays high for the whole March, so only BIST paths
# are timed here. Its switching is timed in func, where it is left free.
set_case_analysis 1 [get_pins {u_bist.macro_en*/Q}]

source [file join [file dirname [info script]] ec_band.sdc]
