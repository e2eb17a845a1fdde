# lucerne_ec in memory BIST mode
source [file join [file dirname [info script]] clk_period.tcl]

# Streams of the abutting neighbours
set stream_input 2.9
set stream_output 3.2
set stream_load 0.01

# test_mode is low while BIST runs
set_case_analysis 0 [get_ports test_mode]
# scan_en is low while BIST runs
set_case_analysis 0 [get_ports scan_en]
# The SRAMs' BIST select stays high for the whole March, so only BIST paths
# are timed here. These strip registers drive it to every delay line and
# partition, and its switching is timed in func, where it is left free.
set_case_analysis 1 [get_pins {stage_en[*]*/Q}]

source [file join [file dirname [info script]] lucerne_ec.sdc]
