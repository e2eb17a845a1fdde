# Release 1.4 base, setup at slow in one mode
set fields {}
foreach bit {0 1 2} {
    lappend fields "u_decoder.reply_fields\[$bit\]\$_DFF_P_/D"
}
path_report "setup to reply_fields\[2:0\] D, worst per endpoint" -to $fields -count 3

set stage0 {}
foreach bit {0 1 2} {
    lappend stage0 "u_out0.out_data\[$bit\]\$_DFF_PN0_/D" "u_out0.skid_beat\[$bit\]\$_DFF_P_/D"
}
set fields_q {}
foreach bit {0 1 2} {
    lappend fields_q "u_decoder.reply_fields\[$bit\]\$_DFF_P_/Q"
}
path_report "setup from reply_fields\[2:0\] Q to out0 out_data\[2:0\] and skid_beat\[2:0\] D" \
    -through [list $fields_q] -to $stage0 -count 6
arrivals "out0 out_data\[2:0\] and skid_beat\[2:0\] D" $stage0

net_arrivals "reply_valid, its inverter and cmd_ready (!reply_valid && !band0_busy) with the buffer near rx0" \
    {u_decoder.reply_valid net1440 _00586_ net1253 _00636_ _00643_ _00650_}
path_report "setup through cmd_ready (_00586_) to rx0's handshake" -through {{remap2047/X}} -count 5

set rx0_q {}
foreach bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32} {
    lappend rx0_q "u_rx0.out_data\[$bit\]\$_DFF_P_/Q"
}
lappend rx0_q {u_rx0.out_valid$_DFF_PN0_/Q} {u_rx0.skid_valid$_DFF_PN0_/Q} {u_rx0.ready_q$_DFF_PN0_/Q}
arrivals "rx0 output registers Q (out_data\[31:16\], out_data\[32\] TUSER, out_valid, skid_valid, ready_q)" $rx0_q

set clocks {}
foreach bit {16 31 32} {
    lappend clocks "u_rx0.out_data\[$bit\]\$_DFF_P_/CLK"
}
lappend clocks {u_rx0.out_valid$_DFF_PN0_/CLK} {u_decoder.reply_valid$_DFF_PN0_/CLK}
foreach bit {0 1 2} {
    lappend clocks "u_decoder.reply_fields\[$bit\]\$_DFF_P_/CLK" "u_out0.out_data\[$bit\]\$_DFF_PN0_/CLK" "u_out0.skid_beat\[$bit\]\$_DFF_P_/CLK"
}
lappend clocks spare_c22_flop_0/CLK spare_c04_flop_0/CLK spare_c11_flop_0/CLK spare_c03_flop_0/CLK spare_c28_flop_0/CLK spare_c23_flop_0/CLK
arrivals "clock arrival at the registers and at the nearby spare flops" $clocks

path_report "setup from rx0 out_data\[31\] Q to reply_fields\[2:0\] D (the start of the ECO's worst path)" \
    -through {{u_rx0.out_data[31]$_DFF_P_/Q}} -to $fields -count 3
path_report "setup from any rx0 output register Q to reply_fields\[2:0\] D" -through [list $rx0_q] -to $fields -count 3
path_report "setup from reply_valid Q to rx0's handshake and data gates" -through {{u_decoder.reply_valid$_DFF_PN0_/Q}} \
    -to {{u_rx0.out_valid$_DFF_PN0_/D} {u_rx0.skid_valid$_DFF_PN0_/D} {u_rx0.ready_q$_DFF_PN0_/D} u_rx0.u_main_gate.u_cell/GATE u_rx0.u_skid_gate.u_cell/GATE} -count 5
arrivals "base decode pins on the ECO's worst path" {{_03181_/Y} {_03182_/Y} {_03184_/Y} {_03195_/X} {remap1857/X} {_04820_/Y} {rebuffer1836/X} {remap1796/Y} {remap2062/X}}
