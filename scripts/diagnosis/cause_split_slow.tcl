# Release 1.4.1 ECO'd top, setup at slow: both cycles of the split cause and
# the base's decode with the new branches on rx0's command bits
set flops {spare_c40_flop_0/D spare_c02_flop_0/D}
path_report "first cycle: rx0's command bits to the two registers' D" -to $flops -count 2
set out0 {}
foreach bit {0 1 2} {
    lappend out0 "u_out0.out_data\[$bit\]\$_DFF_PN0_/D" "u_out0.skid_beat\[$bit\]\$_DFF_P_/D"
}
path_report "second cycle: to out0 out_data[2:0] and skid_beat[2:0] D" -to $out0 -count 6
set fields {}
foreach bit {0 1 2} {
    lappend fields "u_decoder.reply_fields\[$bit\]\$_DFF_P_/D"
}
path_report "the base's decode: to reply_fields[2:0] D" -to $fields -count 3
