# lucerne_ec in functional mode
source [file join [file dirname [info script]] clk_period.tcl]

# Streams of the abutting neighbours
set stream_input 2.9
set stream_output 3.2
set stream_load 0.01

# test_mode is low in functional use
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lucerne_ec.sdc]
