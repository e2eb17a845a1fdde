# Release 1.4.1 ECO'd top, hold at fast on the same groups
set flops {spare_c40_flop_0/D spare_c02_flop_0/D}
path_report "first cycle: hold at the two registers' D" -to $flops -delay min -count 2
set out0 {}
foreach bit {0 1 2} {
    lappend out0 "u_out0.out_data\[$bit\]\$_DFF_PN0_/D" "u_out0.skid_beat\[$bit\]\$_DFF_P_/D"
}
path_report "second cycle: hold at out0 out_data[2:0] and skid_beat[2:0] D" -to $out0 -delay min -count 6
