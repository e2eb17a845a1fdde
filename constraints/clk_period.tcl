# clk period of func, mbist and the layout

# 7.142 ns (140 MHz) for release 1.0; a speed grade gives its own in
# CLK_PERIOD (6.25 ns for the 160 MHz grade, from GRADE=160).
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 7.142
}
if {![string is double -strict $clk_period] || $clk_period <= 0.0} {
    error "clk_period.tcl: CLK_PERIOD '$clk_period' is not a period in ns"
}

