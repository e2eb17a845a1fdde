# ec_band constraints for every mode, read after the mode file has set clk_period

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# Crossings and asynchronous inputs are bounded to one clk period, held to
# the specification's 7.0 ns bound where the period is longer.
set clk_bound [expr {min($clk_period, 7.0)}]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Drivers and loads
if {![info exists timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Budget of the top's side
# Every path through a partition pin gives 60% of the period to the top and
# keeps 40% inside, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $clk_period}]

proc from_top {ports} {
    global outside top_share
    set_input_delay {*}$outside -max $top_share $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc to_top {ports} {
    global outside top_share
    set_output_delay {*}$outside -max $top_share $ports
    set_output_delay {*}$outside -min 0.0 $ports
}

# Frame input from the feeder
from_top [get_ports {frame_valid frame_rx[*] frame_ref_new[*] frame_ref_old[*]}]
to_top [get_ports frame_ready]

# Result output to the output stage
to_top [get_ports {result_valid result_data[*]}]
from_top [get_ports result_ready]

# Band registers
from_top [get_ports {cfg_step_shift[*] cfg_beta[*] cfg_adapt}]

# BIST port
from_top [get_ports {bist_en bist_men bist_wen bist_ren bist_port_b bist_addr[*] bist_data bist_clear}]
to_top [get_ports {bist_fail[*] bist_idle}]

# Scan and test
from_top [get_ports {scan_en test_mode scan_in[*]}]
to_top [get_ports {scan_out[*]}]

# rst_n
# The raw reset is asserted at any time and released by the partition's own
# synchronizer, so it is bounded rather than timed against clk.
set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n]
# Removal is the synchronizer's job, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
