# lucerne_ec in scan mode: shift and capture at 25 MHz
set clk_period 40.0

# The tester gives every clk port a quarter of the slow period and the load
# of its own pins, streams included.
set stream_input [expr {0.25 * $clk_period}]
set stream_output [expr {0.25 * $clk_period}]
set stream_load 0.02

# The tester holds test_mode high for the whole pattern set and toggles scan_en
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lucerne_ec.sdc]
