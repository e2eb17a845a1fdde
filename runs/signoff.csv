name,figure,value
ec_band,bench_bins,64
ec_band,bench_frame_cycles,70
ec_band,cell_area_um2,230815
ec_band,core_area_um2,798028
ec_band,die_area_um2,809070
ec_band,excepted_endpoints,208
ec_band,exceptions,8
ec_band,hold_slack_ns,0.094547
ec_band,max_delays_ns,7
ec_band,period_ns,7.142
ec_band,power_mw,36.9508
ec_band,setup_slack_ns,0.375201
ec_band,synth_cells,16742
ec_band,timed_endpoints,7575
ec_band,wire_length_um,726073
lucerne_ec,bench_bins,64
lucerne_ec,bench_frame_cycles,70
lucerne_ec,cell_area_um2,181520
lucerne_ec,core_area_um2,4.31234e+06
lucerne_ec,die_area_um2,4.31234e+06
lucerne_ec,excepted_endpoints,1214
lucerne_ec,exceptions,15
lucerne_ec,frame_overhead_cycles,6
lucerne_ec,hold_slack_ns,0.077297
lucerne_ec,max_delays_ns,7
lucerne_ec,period_ns,7.142
lucerne_ec,power_mw,154.596
lucerne_ec,setup_slack_ns,0.468882
lucerne_ec,synth_cells,4351
lucerne_ec,timed_endpoints,16584
lucerne_ec,wire_length_um,1.04258e+06
