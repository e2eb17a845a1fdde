# lucerne_ec for placement, clock tree and routing
# scan_en and test_mode are left free at the functional period, so shift paths get hold repair too.
source [file join [file dirname [info script]] clk_period.tcl]

# Streams of the abutting neighbours
set stream_input 2.9
set stream_output 3.2
set stream_load 0.01

source [file join [file dirname [info script]] lucerne_ec.sdc]
