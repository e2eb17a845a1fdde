# lucerne_ec for placement, clock tree and routing
# scan_en and test_mode are left free at 140 MHz, so shift paths get hold repair too.
set clk_period 7.142

# Streams of the abutting neighbours
set stream_input 2.9
set stream_output 3.2
set stream_load 0.01

source [file join [file dirname [info script]] lucerne_ec.sdc]
