# Release 1.4 base, hold at fast
set starts {{u_rx0.out_valid$_DFF_PN0_/Q} {u_rx0.out_data[32]$_DFF_P_/Q}}
set decoder [get_pins -quiet {u_decoder.*/D}]
path_report "hold from rx0 out_valid/TUSER Q into the decoder" -through [list $starts] -to $decoder -delay min -count 5
path_report "hold from rx0 out_valid/TUSER Q, any endpoint" -through [list $starts] -delay min -count 5
set data_q {}
foreach bit {16 20 24 28 31} {
    lappend data_q "u_rx0.out_data\[$bit\]\$_DFF_P_/Q"
}
path_report "hold from rx0 out_data Q into the decoder" -through [list $data_q] -to $decoder -delay min -count 3
arrivals "rx0 valid/TUSER Q at fast" $starts
set clocks {{u_rx0.out_valid$_DFF_PN0_/CLK} {u_rx0.out_data[32]$_DFF_P_/CLK} {u_rx0.skid_valid$_DFF_PN0_/CLK}
    {u_decoder.reply_valid$_DFF_PN0_/CLK} spare_c22_flop_0/CLK spare_c04_flop_0/CLK spare_c11_flop_0/CLK}
arrivals "clock arrival at fast" $clocks
