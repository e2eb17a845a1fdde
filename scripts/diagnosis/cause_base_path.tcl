# Release 1.4 base: the ECO's worst path and its cut nets before the change
path_report "base: the ECO's worst path through the same decode pins" \
    -through {{u_rx0.out_data[31]$_DFF_P_/Q} {_03182_/Y} {_03184_/Y} {remap2062/X}} -to {{u_decoder.reply_fields[2]$_DFF_P_/D}} -count 1
net_arrivals "cut nets before the change" {_00588_ _00589_ _00594_ _00598_ _00599_ _00606_ _02221_
    _02226_ _02243_ net1159 net1161 net1498 net1565 net1846 net1967 u_rx0.out_data[17] u_rx0.out_data[28] u_rx0.out_data[29]}
