# Release 1.4 ECO'd top, setup at slow
set fields {}
foreach bit {0 1 2} {
    lappend fields "u_decoder.reply_fields\[$bit\]\$_DFF_P_/D"
}
path_report "setup to reply_fields\[2:0\] D, worst per endpoint" -to $fields -count 3
net_arrivals "cut nets with the spare pins they gained" {_00588_ _00589_ _00594_ _00598_ _00599_ _00606_ _02221_
    _02226_ _02243_ net1159 net1161 net1498 net1565 net1846 net1967 u_rx0.out_data[17] u_rx0.out_data[28] u_rx0.out_data[29]}
path_report "setup through cmd_ready buffer near rx0" -through {{load_slew1261/X}} -count 3
arrivals "base decode pins on the worst path" {{_03181_/Y} {_03182_/Y} {_03184_/Y} {_03195_/X} {remap1857/X} {_04820_/Y} {rebuffer1836/X} {remap1796/Y} {remap2062/X}}
