# Spare cells of the derivative's top (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)")

# Reach
# As in the partition, every free stretch of the rows lies within 165 um of
# a cluster. The strips are thin, so most clusters reach along a strip only,
# and repair puts buffers where the first placement had no cells.
set spare_reach 200.0
set spare_margin 35.0
set spare_cover rows

# Extra clusters beside the logic most likely to change
# The decoder's and the TAP's are sized from the expected patch of the error
# cause. The TAP runs on tck and trst_n, so no cluster near it holds a flop.
set spare_hot {
    decoder:^u_decoder[.]:3:1
    output_stage_0:^u_out0[.]:1:1
    clear_0:^gen_clear[^a-z]+0[^a-z]+u_clear_seq[.]:1:1
    clear_1:^gen_clear[^a-z]+1[^a-z]+u_clear_seq[.]:1:1
    clear_2:^gen_clear[^a-z]+2[^a-z]+u_clear_seq[.]:1:1
    clear_3:^gen_clear[^a-z]+3[^a-z]+u_clear_seq[.]:1:1
    bist:^u_bist[.]:1:1
    tap:^u_tap[.]:2:0
    feeder_0:^u_feeder0[.]:1:1
    feeder_1:^u_feeder1[.]:1:1
    feeder_2:^u_feeder2[.]:1:1
    feeder_3:^u_feeder3[.]:1:1
}
set spare_no_flop {^u_tap[.]}
set spare_no_flop_reach 60.0

source flow/common/spares.tcl
