# Spare cells of the derivative's partition (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)")

# Reach
# Every cell lies within 200 um of a free spare of each kind. The plan covers
# every free stretch of the rows, so later moves of the cells do not matter,
# and keeps 35 um for the width of a cluster.
set spare_reach 200.0
set spare_margin 35.0
set spare_cover rows
# No density limit: the partition closes with its clusters anywhere
set spare_density_limit 100.0

# Extra clusters beside the logic most likely to change
set spare_hot {
    frame_control:^u_frame_ctrl[.]:1:1
    error:^u_error[.]:1:1
    step:^(step_shift|beta|u_power[.]step):1:1
}
set spare_no_flop ""
set spare_no_flop_reach 0

source flow/common/spares.tcl
