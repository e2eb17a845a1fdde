# lucerne_ec constraints for every mode, read after the mode file has set
# clk_period and the stream budgets and load

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# Crossings and asynchronous inputs are bounded to one clk period, held to
# the specification's 7.0 ns bound where the period is longer.
set clk_bound [expr {min($clk_period, 7.0)}]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# tck
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_load $stream_load [get_ports {rx*_tready tx*_tready out*_tdata[*] out*_tuser out*_tvalid}]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

proc clk_inputs {delay ports} {
    global clk_outside
    set_input_delay {*}$clk_outside -max $delay $ports
    set_input_delay {*}$clk_outside -min 0.0 $ports
}

proc clk_outputs {delay ports} {
    global clk_outside
    set_output_delay {*}$clk_outside -max $delay $ports
    set_output_delay {*}$clk_outside -min 0.0 $ports
}

# North streams from the channelizer
clk_inputs $stream_input [get_ports {rx*_tdata[*] rx*_tuser rx*_tvalid tx*_tdata[*] tx*_tvalid}]
clk_outputs $stream_output [get_ports {rx*_tready tx*_tready}]

# South streams to the demodulator
clk_outputs $stream_output [get_ports {out*_tdata[*] out*_tuser out*_tvalid}]
clk_inputs $stream_input [get_ports {out*_tready}]

# Scan and test
set quarter [expr {0.25 * $clk_period}]
clk_inputs $quarter [get_ports {scan_en test_mode scan_in[*]}]
clk_outputs $quarter [get_ports {scan_out[*]}]

# TAP
set_input_delay {*}$tck_outside -max [expr {0.2 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max [expr {0.3 * $tck_period}] [get_ports {tdo tdo_oe}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {tdo tdo_oe}]

# rst_n
# The raw clk reset is asserted at any time and released by synchronizers, so
# it is bounded rather than timed against clk. It still gets a zero input
# delay on clk itself, because the partitions' views take their reset pins for
# data pins and the router's timer counts a pin that no clocked path reaches
# as unconstrained. The delay is not taken from the mean register arrival: the
# bound below would then start at the clock tree's insertion delay.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# The bound replaces the setup check on every rst_n path.
set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n]
# Removal is the synchronizers' job, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
# Each partition takes the raw reset to its own synchronizer, so its pin gets
# the same bound as the top's synchronizer.
set_max_delay $clk_bound -ignore_clock_latency -to [get_pins {u_band*/rst_n}]

# trst_n
# The TAP reset is asynchronous to tck, and the tester releases it away from a
# rising edge, so it is bounded rather than timed.
set_max_delay $clk_bound -ignore_clock_latency -from [get_ports trst_n]
# The tester keeps the release 10 ns from any rising tck edge, which stands in for removal.
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# The BIST request level and the done flag cross through two-stage
# synchronizers, and the pass bits are read only while the synchronized done
# holds them still, so each direction is bounded to one clk period.
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Bounded from clk to tck for the same reason as the other direction.
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold across the crossing means nothing, the synchronizers resolve it.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Hold across the crossing means nothing, the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
