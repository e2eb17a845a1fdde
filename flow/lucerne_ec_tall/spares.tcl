# Spare cells of the derivative's top (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)")

# Reach
# As in the partition, but every free stretch of the rows lies within 173 um
# of a cluster, 27 um being half a cluster's length. The strips are thin, so
# most clusters reach along a strip only, and repair puts buffers where the
# first placement had no cells.
set spare_reach 200.0
set spare_margin 27.0
set spare_cover rows

# Density
# A cluster in the logic row beside a delay-line SRAM's pins pushed its read
# gates past the next tap's row-free zone (a 20-buffer read path 2.4 ns
# short), so no cluster goes where the first placement fills more than 75%
# of the rows in a 60 um square (the logic rows under the SRAMs' pins, at 77
# to 84%).
set spare_density_limit 0.75

# Extra clusters beside the logic most likely to change
# The decoder's and the TAP's are sized from the expected patch of the error
# cause, and stand by the registers it changes: the reply register lies at
# the south end of the decoder's 870 um of the west strip. The TAP runs on
# tck and trst_n, so no cluster near it holds a flop.
set spare_hot {
    decoder_reply:^u_decoder[.]reply_fields:2:1
    decoder:^u_decoder[.]:1:1
    output_stage_0:^u_out0[.]:1:1
    clear_0:^gen_clear[^a-z]+0[^a-z]+u_clear_seq[.]:1:1
    clear_1:^gen_clear[^a-z]+1[^a-z]+u_clear_seq[.]:1:1
    clear_2:^gen_clear[^a-z]+2[^a-z]+u_clear_seq[.]:1:1
    clear_3:^gen_clear[^a-z]+3[^a-z]+u_clear_seq[.]:1:1
    bist:^u_bist[.]:1:1
    tap:^u_tap[.]dr:2:0
    feeder_0:^u_feeder0[.]:1:1
    feeder_1:^u_feeder1[.]:1:1
    feeder_2:^u_feeder2[.]:1:1
    feeder_3:^u_feeder3[.]:1:1
}
set spare_no_flop {^u_tap[.]}
set spare_no_flop_reach 60.0

source flow/common/spares.tcl
